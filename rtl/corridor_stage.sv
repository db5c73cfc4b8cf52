// ===========================================================================
// corridor_stage.sv
// Pipeline stage on the buses to the north
// ===========================================================================

module corridor_stage
  import data_share_pkg::*;
#(
  parameter int APPEND_WIDTH  = 62,
  parameter int QUEUE_ENTRIES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // u_group3 requests, towards its staging registers
  input  logic [PORTS-1:0]                    group_load,
  input  logic [PORTS-1:0][GREQ_WIDTH-1:0]    group_load_data,
  output logic [PORTS-1:0]                    group_forward,
  output logic [PORTS-1:0][GREQ_WIDTH-1:0]    group_forward_data,

  // u_group3 returns
  input  logic [PORTS-1:0]                    group_credit,
  input  logic [PORTS-1:0]                    group_rsp_valid,
  input  logic [PORTS-1:0][RSP_WIDTH-1:0]     group_rsp_data,
  output logic [PORTS-1:0]                    group_credit_south,
  output logic [PORTS-1:0]                    group_rsp_valid_south,
  output logic [PORTS-1:0][RSP_WIDTH-1:0]     group_rsp_data_south,

  // Ordered appends, towards the ordering unit
  input  logic [PORTS-1:0]                    append_load,
  input  logic [PORTS-1:0][APPEND_WIDTH-1:0]  append_load_data,
  output logic [PORTS-1:0]                    append_forward,
  output logic [PORTS-1:0][APPEND_WIDTH-1:0]  append_forward_data,

  // Ordering unit returns
  input  logic [PORTS-1:0]                    append_credit,
  input  logic [PORTS-1:0]                    order_rsp_valid,
  input  logic [PORTS-1:0][RSP_WIDTH-1:0]     order_rsp_data,
  output logic [PORTS-1:0]                    append_credit_south,
  output logic [PORTS-1:0]                    order_rsp_valid_south,
  output logic [PORTS-1:0][RSP_WIDTH-1:0]     order_rsp_data_south,

  // Pulses to the north
  input  logic [PORTS-1:0]                    order_done,
  input  logic [PORTS-1:0]                    request_fire,
  output logic [PORTS-1:0]                    order_done_north,
  output logic [PORTS-1:0]                    request_fire_north
);

  // ---------------------------------------------------------------------------
  // Requests to u_group3
  // ---------------------------------------------------------------------------

  // The staging register in the north band and the group's queue lie
  // behind this stage. The group's credits count here in the same cycle as
  // at the staging register.
  request_stage #(
    .WIDTH   (GREQ_WIDTH),
    .CREDITS (QUEUE_ENTRIES + 1)
  ) u_group_requests (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (group_load),
    .load_data    (group_load_data),
    .credit       (group_credit),
    .forward      (group_forward),
    .forward_data (group_forward_data)
  );

  // ---------------------------------------------------------------------------
  // Requests to the ordering unit
  // ---------------------------------------------------------------------------

  // Only the unit's append queue lies behind this stage
  request_stage #(
    .WIDTH   (APPEND_WIDTH),
    .CREDITS (QUEUE_ENTRIES)
  ) u_append_requests (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (append_load),
    .load_data    (append_load_data),
    .credit       (append_credit),
    .forward      (append_forward),
    .forward_data (append_forward_data)
  );

  // ---------------------------------------------------------------------------
  // Return registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_credit_south <= '0;
      group_rsp_valid_south <= '0;
      append_credit_south <= '0;
      order_rsp_valid_south <= '0;
      order_done_north <= '0;
      request_fire_north <= '0;
    end else begin
      group_credit_south <= group_credit;
      group_rsp_valid_south <= group_rsp_valid;
      append_credit_south <= append_credit;
      order_rsp_valid_south <= order_rsp_valid;
      order_done_north <= order_done;
      request_fire_north <= request_fire;
    end
  end

  // Response data moves only with its valid, one clock gate per port and bus
  for (genvar p = 0; p < PORTS; p++) begin : ports
    logic                 group_clk;
    logic                 order_clk;
    logic [RSP_WIDTH-1:0] group_data;
    logic [RSP_WIDTH-1:0] order_data;

    clock_gate u_group_clock_gate (
      .clk         (clk),
      .enable      (group_rsp_valid[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    clock_gate u_order_clock_gate (
      .clk         (clk),
      .enable      (order_rsp_valid[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= group_rsp_data[p];
    end

    always_ff @(posedge order_clk) begin
      order_data <= order_rsp_data[p];
    end

    assign group_rsp_data_south[p] = group_data;
    assign order_rsp_data_south[p] = order_data;
  end

endmodule
