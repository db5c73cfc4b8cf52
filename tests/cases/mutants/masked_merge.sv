// ===========================================================================
// masked_merge.sv
// Response merge with idle arrival data masked
// ===========================================================================

// Stands in for the merge in the mutant proofs, in both designs. The merge
// reads an arrival's data only with its valid, as the lemma of
// merge_mask.patch proves, so the data is masked before the black box. A
// difference in data that no arrival carries is then not reported.
module response_merge
  import data_share_pkg::*;
#(
  parameter int RESPONSE_ENTRIES = 8,
  parameter int ORDERED_ENTRIES  = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [GROUPS:0]                  arrival_valid,
  input  logic [GROUPS:0][RSP_WIDTH-1:0]   arrival_data,
  output logic                             rsp_valid,
  input  logic                             rsp_ready,
  output logic [RSP_WIDTH-1:0]             rsp_data,
  output logic                             response_free,
  output logic                             order_done
);

  logic [GROUPS:0][RSP_WIDTH-1:0] arrival_taken;

  for (genvar i = 0; i <= GROUPS; i++) begin : sources
    assign arrival_taken[i] = arrival_valid[i] ? arrival_data[i] : '0;
  end

  response_merge_pins u_pins (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .arrival_valid (arrival_valid),
    .arrival_data  (arrival_taken),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .response_free (response_free),
    .order_done    (order_done)
  );

endmodule

module response_merge_pins
  import data_share_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [GROUPS:0]                  arrival_valid,
  input  logic [GROUPS:0][RSP_WIDTH-1:0]   arrival_data,
  output logic                             rsp_valid,
  input  logic                             rsp_ready,
  output logic [RSP_WIDTH-1:0]             rsp_data,
  output logic                             response_free,
  output logic                             order_done
);
endmodule
