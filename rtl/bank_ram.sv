// ===========================================================================
// bank_ram.sv
// Bank memory built from 256x64 macros
// ===========================================================================

module bank_ram #(
  parameter int ROW_BITS = 8
) (
  input  logic                clk,
  input  logic                enable,
  input  logic                write,
  input  logic [ROW_BITS-1:0] row,
  input  logic [63:0]         write_data,
  output logic [63:0]         read_data
);

  localparam int MACROS = 1 << (ROW_BITS - 8);

  logic [MACROS-1:0] macro_enable;
  logic [63:0]       macro_data [MACROS];

  // Macro select
  if (MACROS == 1) begin : single
    assign macro_enable[0] = enable;
    assign read_data = macro_data[0];
  end else begin : paired
    logic select;

    // The select follows the macro clock, which ticks on every access
    always_ff @(posedge clk) begin
      select <= row[ROW_BITS-1];
    end

    for (genvar m = 0; m < MACROS; m++) begin : enables
      assign macro_enable[m] = enable && (row[ROW_BITS-1:8] == m);
    end

    assign read_data = macro_data[select];
  end

  // Macros
  for (genvar m = 0; m < MACROS; m++) begin : macros
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_enable[m]),
      .we_in   (write),
      .addr_in (row[7:0]),
      .wd_in   (write_data),
      .rd_out  (macro_data[m])
    );
  end

endmodule
