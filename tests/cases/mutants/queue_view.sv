// ===========================================================================
// queue_view.sv
// Request and append queues as their readers see them
// ===========================================================================

// Top of the queue lemma. The request crossbar and the ordering unit's
// checks take a queue head only with its valid, so the head is shown masked
// by it.
module queue_view
  import data_share_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            push,
  input  logic [GREQ_WIDTH-1:0] request_data,
  input  logic [61:0]           append_data,
  input  logic [1:0]            pop,
  output logic [1:0]            head_valid,
  output logic [GREQ_WIDTH-1:0] request_head,
  output logic [61:0]           append_head,
  output logic [1:0]            credit
);

  logic [GREQ_WIDTH-1:0] request_word;
  logic [61:0]           append_word;

  port_queue #(
    .WIDTH (GREQ_WIDTH)
  ) u_request_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push[0]),
    .push_data  (request_data),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_data  (request_word),
    .credit     (credit[0])
  );

  append_queue #(
    .WIDTH (62)
  ) u_append_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push[1]),
    .push_data  (append_data),
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
    .head_data  (append_word),
    .credit     (credit[1])
  );

  assign request_head = head_valid[0] ? request_word : '0;
  assign append_head = head_valid[1] ? append_word : '0;

endmodule
