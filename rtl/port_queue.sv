// ===========================================================================
// port_queue.sv
// Two-entry request queue with credit return
// ===========================================================================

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

  logic             reset;
  logic             gated_clk;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;

  assign reset = !rst_n;

  // Clock gate
  clock_gate u_gate (
    .clk         (clk),
    .enable      (push || pop || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Occupancy and credit
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      head_valid <= push || second_valid || (head_valid && !pop);
      second_valid <= (second_valid && (push || !pop)) || (head_valid && push && !pop);
      credit <= pop;
    end
  end

  // Entries
  // The second entry takes every clocked input. It is read only when
  // second_valid is set, which needs a push at that same edge.
  always_ff @(posedge gated_clk) begin
    if (!head_valid || pop) begin
      head_data <= second_valid ? second_data : push_data;
    end
    second_data <= push_data;
  end

endmodule
