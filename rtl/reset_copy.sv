// ===========================================================================
// reset_copy.sv
// Local register copy of the synchronized core reset
// ===========================================================================

// Each region of the die takes the synchronized reset through a copy of its
// own, so that the reset is a short path from a nearby register, like any
// other enable of its clock gates. The copy follows the synchronizer by one
// cycle, on assertion and on release alike.
module reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
