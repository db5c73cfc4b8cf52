// ===========================================================================
// corridor_view.sv
// Corridor stage as the response merges read it
// ===========================================================================

// Top of the corridor lemma. The merges take ordered response data only
// with its valid, so the data is shown masked by that valid.
module corridor_view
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

  logic [PORTS-1:0][RSP_WIDTH-1:0] order_data;

  corridor_stage #(
    .APPEND_WIDTH  (APPEND_WIDTH),
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_stage (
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
    .order_rsp_data        (order_rsp_data),
    .append_credit_south   (append_credit_south),
    .order_rsp_valid_south (order_rsp_valid_south),
    .order_rsp_data_south  (order_data),
    .order_done            (order_done),
    .request_fire          (request_fire),
    .order_done_north      (order_done_north),
    .request_fire_north    (request_fire_north)
  );

  for (genvar p = 0; p < PORTS; p++) begin : ports
    assign order_rsp_data_south[p] = order_rsp_valid_south[p] ? order_data[p] : '0;
  end

endmodule
