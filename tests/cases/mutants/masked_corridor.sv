// ===========================================================================
// masked_corridor.sv
// Corridor stage with idle ordered response data masked
// ===========================================================================

// Stands in for the corridor stage in the mutant proofs, in both designs.
// Ordered response data is masked by its valid before the black box, which
// changes nothing that the merges read, as the lemma of corridor_mask.patch
// proves.
module corridor_stage
  import data_share_pkg::*;
#(
  parameter int APPEND_WIDTH  = 62,
  parameter int QUEUE_ENTRIES = 2
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [PORTS-1:0]                          group_load,
  input  logic [PORTS-1:0][GREQ_WIDTH-1:0]          group_load_data,
  output logic [PORTS-1:0]                          group_forward,
  output logic [PORTS-1:0][GREQ_WIDTH-1:0]          group_forward_data,
  input  logic [PORTS-1:0]                          group_credit,
  input  logic [PORTS-1:0]                          group_rsp_valid,
  input  logic [PORTS-1:0][RSP_WIDTH-1:0]           group_rsp_data,
  output logic [PORTS-1:0]                          group_credit_south,
  output logic [PORTS-1:0]                          group_rsp_valid_south,
  output logic [PORTS-1:0][RSP_WIDTH-1:0]           group_rsp_data_south,
  input  logic [PORTS-1:0]                          append_load,
  input  logic [PORTS-1:0][APPEND_WIDTH-1:0]        append_load_data,
  output logic [PORTS-1:0]                          append_forward,
  output logic [PORTS-1:0][APPEND_WIDTH-1:0]        append_forward_data,
  input  logic [PORTS-1:0]                          append_credit,
  input  logic [PORTS-1:0]                          order_rsp_valid,
  input  logic [PORTS-1:0][RSP_WIDTH-1:0]           order_rsp_data,
  output logic [PORTS-1:0]                          append_credit_south,
  output logic [PORTS-1:0]                          order_rsp_valid_south,
  output logic [PORTS-1:0][RSP_WIDTH-1:0]           order_rsp_data_south,
  input  logic [PORTS-1:0]                          order_done,
  input  logic [PORTS-1:0]                          request_fire,
  output logic [PORTS-1:0]                          order_done_north,
  output logic [PORTS-1:0]                          request_fire_north
);

  logic [PORTS-1:0][RSP_WIDTH-1:0] order_taken;

  for (genvar p = 0; p < PORTS; p++) begin : ports
    assign order_taken[p] = order_rsp_valid[p] ? order_rsp_data[p] : '0;
  end

  corridor_stage_pins u_pins (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .group_load            (group_load),
    .group_load_data       (group_load_data),
    .group_forward         (group_forward),
    .group_forward_data    (group_forward_data),
    .group_credit          (group_credit),
    .group_rsp_valid       (group_rsp_valid),
    .group_rsp_data        (group_rsp_data),
    .group_credit_south    (group_credit_south),
    .group_rsp_valid_south (group_rsp_valid_south),
    .group_rsp_data_south  (group_rsp_data_south),
    .append_load           (append_load),
    .append_load_data      (append_load_data),
    .append_forward        (append_forward),
    .append_forward_data   (append_forward_data),
    .append_credit         (append_credit),
    .order_rsp_valid       (order_rsp_valid),
    .order_rsp_data        (order_taken),
    .append_credit_south   (append_credit_south),
    .order_rsp_valid_south (order_rsp_valid_south),
    .order_rsp_data_south  (order_rsp_data_south),
    .order_done            (order_done),
    .request_fire          (request_fire),
    .order_done_north      (order_done_north),
    .request_fire_north    (request_fire_north)
  );

endmodule

module corridor_stage_pins
  import data_share_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [PORTS-1:0]                          group_load,
  input  logic [PORTS-1:0][GREQ_WIDTH-1:0]          group_load_data,
  output logic [PORTS-1:0]                          group_forward,
  output logic [PORTS-1:0][GREQ_WIDTH-1:0]          group_forward_data,
  input  logic [PORTS-1:0]                          group_credit,
  input  logic [PORTS-1:0]                          group_rsp_valid,
  input  logic [PORTS-1:0][RSP_WIDTH-1:0]           group_rsp_data,
  output logic [PORTS-1:0]                          group_credit_south,
  output logic [PORTS-1:0]                          group_rsp_valid_south,
  output logic [PORTS-1:0][RSP_WIDTH-1:0]           group_rsp_data_south,
  input  logic [PORTS-1:0]                          append_load,
  input  logic [PORTS-1:0][61:0]                     append_load_data,
  output logic [PORTS-1:0]                          append_forward,
  output logic [PORTS-1:0][61:0]                     append_forward_data,
  input  logic [PORTS-1:0]                          append_credit,
  input  logic [PORTS-1:0]                          order_rsp_valid,
  input  logic [PORTS-1:0][RSP_WIDTH-1:0]           order_rsp_data,
  output logic [PORTS-1:0]                          append_credit_south,
  output logic [PORTS-1:0]                          order_rsp_valid_south,
  output logic [PORTS-1:0][RSP_WIDTH-1:0]           order_rsp_data_south,
  input  logic [PORTS-1:0]                          order_done,
  input  logic [PORTS-1:0]                          request_fire,
  output logic [PORTS-1:0]                          order_done_north,
  output logic [PORTS-1:0]                          request_fire_north
);
endmodule
