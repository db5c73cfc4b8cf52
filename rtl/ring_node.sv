// ===========================================================================
// ring_node.sv
// Register ring node with its clock-domain crossing
// ===========================================================================

module ring_node #(
  parameter logic [7:0] NODE_ADDRESS = 8'h40
) (
  input  logic        rr_clk,
  input  logic        rr_rst_n,
  input  logic        rr_in_valid,
  input  logic [7:0]  rr_in_data,
  output logic        rr_out_valid,
  output logic [7:0]  rr_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  request_fire,
  input  logic [4:0]  error_set,
  output logic        release_enable,
  output logic        counter_write,
  output logic [4:0]  counter_index,
  output logic [31:0] counter_wdata,
  input  logic [31:0] counter_rdata,
  input  logic [15:0] head_id,
  input  logic        head_valid,
  input  logic [15:0] tail_id
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_ready;
  logic        core_ready_sync;
  logic        core_ready_seen;
  logic        access_write;
  logic [6:0]  access_index;
  logic [31:0] access_data;
  logic [31:0] read_data;

  // -------------------------------------------------------------------------
  // Ring side (rr_clk)
  // -------------------------------------------------------------------------

  ring_decoder #(
    .NODE_ADDRESS (NODE_ADDRESS)
  ) u_decoder (
    .rr_clk           (rr_clk),
    .rr_rst_n         (rr_rst_n),
    .rr_in_valid      (rr_in_valid),
    .rr_in_data       (rr_in_data),
    .rr_out_valid     (rr_out_valid),
    .rr_out_data      (rr_out_data),
    .request          (request),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_data      (access_data),
    .acknowledge_sync (acknowledge_sync),
    .core_ready_sync  (core_ready_sync),
    .read_data        (read_data)
  );

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------

  // None of them is reset. Each must show the other side's present level,
  // and a reset would show a false low for two cycles after it.
  sync_ff2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  sync_ff2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (rr_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_ff2 #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk   (rr_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // The ring side's copy of core_ready, back on clk
  sync_ff2 #(
    .WIDTH (1)
  ) u_core_ready_return (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready_sync),
    .q     (core_ready_seen)
  );

  // -------------------------------------------------------------------------
  // Core side (clk)
  // -------------------------------------------------------------------------

  ring_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_sync    (request_sync),
    .core_ready_seen (core_ready_seen),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_data     (access_data),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .read_data       (read_data),
    .request_fire    (request_fire),
    .error_set       (error_set),
    .release_enable  (release_enable),
    .counter_write   (counter_write),
    .counter_index   (counter_index),
    .counter_wdata   (counter_wdata),
    .counter_rdata   (counter_rdata),
    .head_id         (head_id),
    .head_valid      (head_valid),
    .tail_id         (tail_id)
  );

endmodule
