// ===========================================================================
// response_crossbar.sv
// Bank responses to port output registers
// ===========================================================================

module response_crossbar
  import data_share_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [BANKS-1:0]                  bank_valid,
  input  logic [BANKS-1:0][PORTS-1:0]       bank_port,
  input  logic [BANKS-1:0][7:0]             bank_tag,
  input  logic [BANKS-1:0][63:0]            bank_data,
  output logic [PORTS-1:0]                  rsp_valid,
  output logic [PORTS-1:0][RSP_WIDTH-1:0]   rsp_data
);

  logic [PORTS-1:0]                next_valid;
  logic [PORTS-1:0][RSP_WIDTH-1:0] next_data;

  // A port is granted at most once per cycle and every bank answers one
  // cycle after its grant, so at most one bank hits each port here.
  always_comb begin
    next_valid = '0;
    next_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_valid[b] && bank_port[b][p]) begin
          next_valid[p] = 1'b1;
          next_data[p] |= {bank_data[b], bank_tag[b]};
        end
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= next_data;
  end

endmodule
