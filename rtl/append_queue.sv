// ===========================================================================
// append_queue.sv
// Two-entry ordered-append queue with bypass and credit
// ===========================================================================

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

  logic             reset;
  logic             gated_clk;
  logic             first_valid;
  logic             second_valid;
  logic [WIDTH-1:0] first_data;
  logic [WIDTH-1:0] second_data;

  assign reset = !rst_n;

  // Head
  // An empty queue offers the arriving append, so that it is checked in the
  // cycle in which it arrives.
  assign head_valid = first_valid || push;
  assign head_data = first_valid ? first_data : push_data;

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
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      first_valid <= second_valid || (first_valid && (push || !pop)) || (push && !pop);
      second_valid <= (second_valid && (push || !pop)) || (first_valid && push && !pop);
      credit <= pop;
    end
  end

  // Entries
  // The second entry takes every clocked input. It is read only when
  // second_valid is set, which needs a push at that same edge.
  always_ff @(posedge gated_clk) begin
    if (!first_valid || pop) begin
      first_data <= second_valid ? second_data : push_data;
    end
    second_data <= push_data;
  end

endmodule
