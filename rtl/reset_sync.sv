// ===========================================================================
// reset_sync.sv
// Core reset synchronizer, asynchronous assert
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // The only asynchronous-reset flops of the design. The first stage feeds
  // the second alone.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = second_stage;

endmodule
