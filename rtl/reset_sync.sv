// ===========================================================================
// reset_sync.sv
// Core reset synchronizer, asynchronous assert
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic port_rst_n
);

  logic first_stage;
  logic second_stage;
  logic port_stage;

  // The only asynchronous-reset flops of the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
      port_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
      port_stage <= first_stage;
    end
  end

  assign rst_n_out = second_stage;

  // Copy of the second stage with few loads, for gating the port handshakes
  assign port_rst_n = port_stage;

endmodule
