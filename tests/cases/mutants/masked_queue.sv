// ===========================================================================
// masked_queue.sv
// Request and append queues with idle data masked
// ===========================================================================

// Stands in for the queues in the group and ordering unit lemmas, in both
// designs. Push data is masked by push and the head by its valid, around
// the black box. The lemma of queue_mask.patch proves that the input mask
// changes no head that is valid, and the lemmas of head_mask.patch and
// candidate_mask.patch that the readers take a head only with its valid.
module port_queue #(
  parameter int WIDTH = 153
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  logic [WIDTH-1:0] head_word;

  port_queue_pins #(
    .WIDTH (WIDTH)
  ) u_pins (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push ? push_data : '0),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_word),
    .credit     (credit)
  );

  assign head_data = head_valid ? head_word : '0;

endmodule

module port_queue_pins #(
  parameter int WIDTH = 153
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);
endmodule

module append_queue #(
  parameter int WIDTH = 62
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  logic [WIDTH-1:0] head_word;

  append_queue_pins #(
    .WIDTH (WIDTH)
  ) u_pins (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push ? push_data : '0),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_word),
    .credit     (credit)
  );

  assign head_data = head_valid ? head_word : '0;

endmodule

module append_queue_pins #(
  parameter int WIDTH = 62
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);
endmodule
