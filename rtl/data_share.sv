// ===========================================================================
// data_share.sv
// Global data share top level
// ===========================================================================

module data_share
  import data_share_pkg::*;
#(
  parameter logic [7:0] NODE_ADDRESS = 8'h40
) (
  input  logic          clk,
  input  logic          rst_n,

  // Requester ports
  input  logic [7:0]    req_valid,
  output logic [7:0]    req_ready,
  input  logic [1279:0] req_data,
  output logic [7:0]    rsp_valid,
  input  logic [7:0]    rsp_ready,
  output logic [575:0]  rsp_data,

  // Dispatcher channel
  input  logic          disp_valid,
  output logic          disp_ready,
  input  logic [15:0]   disp_wave_id,

  // Register ring
  input  logic          rr_clk,
  input  logic          rr_rst_n,
  input  logic          rr_in_valid,
  input  logic [7:0]    rr_in_data,
  output logic          rr_out_valid,
  output logic [7:0]    rr_out_data,

  // Scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic [63:0]   scan_part_in,
  output logic [63:0]   scan_part_out
);

  localparam int APPEND_WIDTH     = 62;
  localparam int QUEUE_ENTRIES    = 2;
  localparam int RESPONSE_ENTRIES = 8;
  localparam int ORDERED_ENTRIES  = 2;
  localparam int ORDER            = GROUPS;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // Each region takes the reset from a register copy of its own, one cycle
  // behind the synchronizer (reset_copy). The handshake outputs fall as soon
  // as rst_n is asserted, through the synchronizer's output, and rise only
  // once the copy of the logic behind them has ended its reset, so that no
  // port takes a transfer while that logic is in reset.
  logic [PORTS-1:0] port_rst_n;
  logic             staging_rst_n [GROUPS+1];
  logic             corridor_rst_n;
  logic             group_rst_n [GROUPS];
  logic             order_rst_n;
  logic             ring_rst_n;

  for (genvar t = 0; t <= GROUPS; t++) begin : staging_resets
    reset_copy u_reset_copy (.clk (clk), .rst_n_in (core_rst_n), .rst_n_out (staging_rst_n[t]));
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group_resets
    reset_copy u_reset_copy (.clk (clk), .rst_n_in (core_rst_n), .rst_n_out (group_rst_n[g]));
  end

  reset_copy u_corridor_reset (.clk (clk), .rst_n_in (core_rst_n), .rst_n_out (corridor_rst_n));
  reset_copy u_order_reset    (.clk (clk), .rst_n_in (core_rst_n), .rst_n_out (order_rst_n));
  reset_copy u_ring_reset     (.clk (clk), .rst_n_in (core_rst_n), .rst_n_out (ring_rst_n));

  logic [PORTS-1:0] stage_ready;
  logic [PORTS-1:0] merge_valid;
  logic             order_disp_ready;

  assign req_ready = stage_ready & port_rst_n & {PORTS{core_rst_n}};
  assign rsp_valid = merge_valid & port_rst_n & {PORTS{core_rst_n}};
  assign disp_ready = order_disp_ready & order_rst_n & core_rst_n;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis, which connects these ports
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // ---------------------------------------------------------------------------
  // Port stages
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][GROUPS:0]           launch;
  logic [PORTS-1:0][GREQ_WIDTH-1:0]     group_request;
  logic [PORTS-1:0][APPEND_WIDTH-1:0]   append_request;
  logic [PORTS-1:0][GROUPS:0]           port_credit;
  logic [PORTS-1:0]                     response_free;
  logic [PORTS-1:0]                     order_done;
  logic [PORTS-1:0]                     request_fire;

  // Group interfaces, indexed by group
  logic [GROUPS-1:0][PORTS-1:0]                 group_req_valid;
  logic [GROUPS-1:0][PORTS-1:0][GREQ_WIDTH-1:0] group_req_data;
  logic [GROUPS-1:0][PORTS-1:0]                 group_req_credit;
  logic [GROUPS-1:0][PORTS-1:0]                 group_rsp_valid;
  logic [GROUPS-1:0][PORTS-1:0][RSP_WIDTH-1:0]  group_rsp_data;

  // Launches sorted by target
  logic [GROUPS:0][PORTS-1:0]           target_launch;

  // Returns through the corridor
  logic [PORTS-1:0]                     corridor_group_credit;
  logic [PORTS-1:0]                     corridor_group_rsp_valid;
  logic [PORTS-1:0][RSP_WIDTH-1:0]      corridor_group_rsp_data;
  logic [PORTS-1:0]                     append_credit;
  logic [PORTS-1:0]                     corridor_append_credit;
  logic [PORTS-1:0]                     order_rsp_valid;
  logic [PORTS-1:0][RSP_WIDTH-1:0]      order_rsp_data;
  logic [PORTS-1:0]                     corridor_order_rsp_valid;
  logic [PORTS-1:0][RSP_WIDTH-1:0]      corridor_order_rsp_data;

  for (genvar p = 0; p < PORTS; p++) begin : ports
    logic [GROUPS:0]                arrival_valid;
    logic [GROUPS:0][RSP_WIDTH-1:0] arrival_data;

    // The port's stage and response merge share one reset copy
    reset_copy u_reset_copy (.clk (clk), .rst_n_in (core_rst_n), .rst_n_out (port_rst_n[p]));

    // Credits cover the staging register and the target's queue, and the
    // corridor stage on the way to u_group3 and the ordering unit
    port_stage #(
      .APPEND_WIDTH     (APPEND_WIDTH),
      .NEAR_CREDITS     (QUEUE_ENTRIES + 1),
      .CORRIDOR_CREDITS (QUEUE_ENTRIES + 2),
      .RESPONSE_ENTRIES (RESPONSE_ENTRIES)
    ) u_port_stage (
      .clk            (clk),
      .rst_n          (port_rst_n[p]),
      .scan_en        (scan_en),
      .req_valid      (req_valid[p]),
      .req_ready      (stage_ready[p]),
      .req_data       (req_data[REQ_WIDTH*p +: REQ_WIDTH]),
      .launch         (launch[p]),
      .group_request  (group_request[p]),
      .append_request (append_request[p]),
      .credit         (port_credit[p]),
      .response_free  (response_free[p]),
      .request_fire   (request_fire[p])
    );

    // Credits of u_group3 and the ordering unit come back through the corridor
    assign port_credit[p][0] = group_req_credit[0][p];
    assign port_credit[p][1] = group_req_credit[1][p];
    assign port_credit[p][2] = group_req_credit[2][p];
    assign port_credit[p][3] = corridor_group_credit[p];
    assign port_credit[p][ORDER] = corridor_append_credit[p];

    for (genvar t = 0; t <= GROUPS; t++) begin : targets
      assign target_launch[t][p] = launch[p][t];
    end

    // Responses of u_group3 and the ordering unit come back through the corridor
    assign arrival_valid[0] = group_rsp_valid[0][p];
    assign arrival_valid[1] = group_rsp_valid[1][p];
    assign arrival_valid[2] = group_rsp_valid[2][p];
    assign arrival_valid[3] = corridor_group_rsp_valid[p];
    assign arrival_valid[ORDER] = corridor_order_rsp_valid[p];
    assign arrival_data[0] = group_rsp_data[0][p];
    assign arrival_data[1] = group_rsp_data[1][p];
    assign arrival_data[2] = group_rsp_data[2][p];
    assign arrival_data[3] = corridor_group_rsp_data[p];
    assign arrival_data[ORDER] = corridor_order_rsp_data[p];

    response_merge #(
      .RESPONSE_ENTRIES (RESPONSE_ENTRIES),
      .ORDERED_ENTRIES  (ORDERED_ENTRIES)
    ) u_response_merge (
      .clk           (clk),
      .rst_n         (port_rst_n[p]),
      .scan_en       (scan_en),
      .arrival_valid (arrival_valid),
      .arrival_data  (arrival_data),
      .rsp_valid     (merge_valid[p]),
      .rsp_ready     (rsp_ready[p]),
      .rsp_data      (rsp_data[RSP_WIDTH*p +: RSP_WIDTH]),
      .response_free (response_free[p]),
      .order_done    (order_done[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Staging registers in the router band
  // ---------------------------------------------------------------------------

  // The group's queue lies behind a staging register
  request_stage #(
    .WIDTH   (GREQ_WIDTH),
    .CREDITS (QUEUE_ENTRIES)
  ) u_staging_group0 (
    .clk          (clk),
    .rst_n        (staging_rst_n[0]),
    .scan_en      (scan_en),
    .load         (target_launch[0]),
    .load_data    (group_request),
    .credit       (group_req_credit[0]),
    .forward      (group_req_valid[0]),
    .forward_data (group_req_data[0])
  );

  request_stage #(
    .WIDTH   (GREQ_WIDTH),
    .CREDITS (QUEUE_ENTRIES)
  ) u_staging_group1 (
    .clk          (clk),
    .rst_n        (staging_rst_n[1]),
    .scan_en      (scan_en),
    .load         (target_launch[1]),
    .load_data    (group_request),
    .credit       (group_req_credit[1]),
    .forward      (group_req_valid[1]),
    .forward_data (group_req_data[1])
  );

  request_stage #(
    .WIDTH   (GREQ_WIDTH),
    .CREDITS (QUEUE_ENTRIES)
  ) u_staging_group2 (
    .clk          (clk),
    .rst_n        (staging_rst_n[2]),
    .scan_en      (scan_en),
    .load         (target_launch[2]),
    .load_data    (group_request),
    .credit       (group_req_credit[2]),
    .forward      (group_req_valid[2]),
    .forward_data (group_req_data[2])
  );

  // The corridor stage and the unit's append queue lie behind it. Its
  // credits arrive through the corridor, one cycle after the corridor stage
  // has counted them.
  logic [PORTS-1:0]                   staged_append_valid;
  logic [PORTS-1:0][APPEND_WIDTH-1:0] staged_append_data;

  request_stage #(
    .WIDTH   (APPEND_WIDTH),
    .CREDITS (QUEUE_ENTRIES + 1)
  ) u_staging_order (
    .clk          (clk),
    .rst_n        (staging_rst_n[ORDER]),
    .scan_en      (scan_en),
    .load         (target_launch[ORDER]),
    .load_data    (append_request),
    .credit       (corridor_append_credit),
    .forward      (staged_append_valid),
    .forward_data (staged_append_data)
  );

  // ---------------------------------------------------------------------------
  // Corridor
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                   corridor_group_valid;
  logic [PORTS-1:0][GREQ_WIDTH-1:0]   corridor_group_data;
  logic [PORTS-1:0]                   append_valid;
  logic [PORTS-1:0][APPEND_WIDTH-1:0] append_data;
  logic [PORTS-1:0]                   corridor_order_done;
  logic [PORTS-1:0]                   corridor_request_fire;

  corridor_stage #(
    .APPEND_WIDTH  (APPEND_WIDTH),
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_corridor (
    .clk                   (clk),
    .rst_n                 (corridor_rst_n),
    .scan_en               (scan_en),
    .group_load            (target_launch[3]),
    .group_load_data       (group_request),
    .group_forward         (corridor_group_valid),
    .group_forward_data    (corridor_group_data),
    .group_credit          (group_req_credit[3]),
    .group_rsp_valid       (group_rsp_valid[3]),
    .group_rsp_data        (group_rsp_data[3]),
    .group_credit_south    (corridor_group_credit),
    .group_rsp_valid_south (corridor_group_rsp_valid),
    .group_rsp_data_south  (corridor_group_rsp_data),
    .append_load           (staged_append_valid),
    .append_load_data      (staged_append_data),
    .append_forward        (append_valid),
    .append_forward_data   (append_data),
    .append_credit         (append_credit),
    .order_rsp_valid       (order_rsp_valid),
    .order_rsp_data        (order_rsp_data),
    .append_credit_south   (corridor_append_credit),
    .order_rsp_valid_south (corridor_order_rsp_valid),
    .order_rsp_data_south  (corridor_order_rsp_data),
    .order_done            (order_done),
    .request_fire          (request_fire),
    .order_done_north      (corridor_order_done),
    .request_fire_north    (corridor_request_fire)
  );

  // ---------------------------------------------------------------------------
  // Staging registers of u_group3 in the north band
  // ---------------------------------------------------------------------------

  request_stage #(
    .WIDTH   (GREQ_WIDTH),
    .CREDITS (QUEUE_ENTRIES)
  ) u_staging_group3 (
    .clk          (clk),
    .rst_n        (staging_rst_n[3]),
    .scan_en      (scan_en),
    .load         (corridor_group_valid),
    .load_data    (corridor_group_data),
    .credit       (group_req_credit[3]),
    .forward      (group_req_valid[3]),
    .forward_data (group_req_data[3])
  );

  // ---------------------------------------------------------------------------
  // Bank groups
  // ---------------------------------------------------------------------------

  bank_group u_group0 (
    .clk        (clk),
    .rst_n      (group_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_part_in[15:0]),
    .scan_out   (scan_part_out[15:0]),
    .req_valid  (group_req_valid[0]),
    .req_data   (group_req_data[0]),
    .req_credit (group_req_credit[0]),
    .rsp_valid  (group_rsp_valid[0]),
    .rsp_data   (group_rsp_data[0])
  );

  bank_group u_group1 (
    .clk        (clk),
    .rst_n      (group_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_part_in[31:16]),
    .scan_out   (scan_part_out[31:16]),
    .req_valid  (group_req_valid[1]),
    .req_data   (group_req_data[1]),
    .req_credit (group_req_credit[1]),
    .rsp_valid  (group_rsp_valid[1]),
    .rsp_data   (group_rsp_data[1])
  );

  bank_group u_group2 (
    .clk        (clk),
    .rst_n      (group_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_part_in[47:32]),
    .scan_out   (scan_part_out[47:32]),
    .req_valid  (group_req_valid[2]),
    .req_data   (group_req_data[2]),
    .req_credit (group_req_credit[2]),
    .rsp_valid  (group_rsp_valid[2]),
    .rsp_data   (group_rsp_data[2])
  );

  bank_group u_group3 (
    .clk        (clk),
    .rst_n      (group_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_part_in[63:48]),
    .scan_out   (scan_part_out[63:48]),
    .req_valid  (group_req_valid[3]),
    .req_data   (group_req_data[3]),
    .req_credit (group_req_credit[3]),
    .rsp_valid  (group_rsp_valid[3]),
    .rsp_data   (group_rsp_data[3])
  );

  // ---------------------------------------------------------------------------
  // Ordering unit
  // ---------------------------------------------------------------------------

  logic        release_enable;
  logic        counter_write;
  logic [4:0]  counter_index;
  logic [31:0] counter_wdata;
  logic [31:0] counter_rdata;
  logic [15:0] head_id;
  logic        head_valid;
  logic [15:0] tail_id;
  logic [4:0]  error_set;

  ordering_unit u_order (
    .clk             (clk),
    .rst_n           (order_rst_n),
    .scan_en         (scan_en),
    .disp_valid      (disp_valid),
    .disp_ready      (order_disp_ready),
    .disp_wave_id    (disp_wave_id),
    .append_valid    (append_valid),
    .append_data     (append_data),
    .append_credit   (append_credit),
    .order_rsp_valid (order_rsp_valid),
    .order_rsp_data  (order_rsp_data),
    .order_rsp_done  (corridor_order_done),
    .release_enable  (release_enable),
    .counter_write   (counter_write),
    .counter_index   (counter_index),
    .counter_wdata   (counter_wdata),
    .counter_rdata   (counter_rdata),
    .head_id         (head_id),
    .head_valid      (head_valid),
    .tail_id         (tail_id),
    .error_set       (error_set)
  );

  // ---------------------------------------------------------------------------
  // Register ring node
  // ---------------------------------------------------------------------------

  ring_node #(
    .NODE_ADDRESS (NODE_ADDRESS)
  ) u_ring (
    .rr_clk         (rr_clk),
    .rr_rst_n       (rr_rst_n),
    .rr_in_valid    (rr_in_valid),
    .rr_in_data     (rr_in_data),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data),
    .clk            (clk),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .request_fire   (corridor_request_fire),
    .error_set      (error_set),
    .release_enable (release_enable),
    .counter_write  (counter_write),
    .counter_index  (counter_index),
    .counter_wdata  (counter_wdata),
    .counter_rdata  (counter_rdata),
    .head_id        (head_id),
    .head_valid     (head_valid),
    .tail_id        (tail_id)
  );

endmodule
