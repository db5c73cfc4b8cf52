// ===========================================================================
// idle_ram.sv
// Bank memory macro with its idle pins masked
// ===========================================================================

// Stands in for the macro in the mutant proofs, in both designs. The macro
// ignores write enable, address and write data while ce_in is low, and write
// data during a read, so these pins are masked before the black box. A
// difference on them while the macro is idle is then not reported.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  fakeram_256x64_pins u_pins (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (ce_in && we_in),
    .addr_in (ce_in ? addr_in : 8'd0),
    .wd_in   ((ce_in && we_in) ? wd_in : 64'd0),
    .rd_out  (rd_out)
  );

endmodule

module fakeram_256x64_pins (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
