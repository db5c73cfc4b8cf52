// ===========================================================================
// ordering_unit.sv
// Ordered-append checks, wave ring and in-order release
// ===========================================================================

module ordering_unit
  import data_share_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [15:0]  disp_wave_id,
  input  logic [7:0]   append_valid,
  input  logic [495:0] append_data,
  output logic [7:0]   append_credit,
  output logic [7:0]   order_rsp_valid,
  output logic [575:0] order_rsp_data,
  input  logic [7:0]   order_rsp_done,
  input  logic         release_enable,
  input  logic         counter_write,
  input  logic [4:0]   counter_index,
  input  logic [31:0]  counter_wdata,
  output logic [31:0]  counter_rdata,
  output logic [15:0]  head_id,
  output logic         head_valid,
  output logic [15:0]  tail_id,
  output logic [4:0]   error_set
);

  // Append fields
  localparam int APPEND_WIDTH         = 62;
  localparam int APPEND_SIZE_BIT      = 0;
  localparam int APPEND_TAG_LSB       = 1;
  localparam int APPEND_INDEX_LSB     = 9;
  localparam int APPEND_WAVE_LSB      = 14;
  localparam int APPEND_INCREMENT_LSB = 30;

  // Pending entry fields
  localparam int ENTRY_INCREMENT_LSB = 0;
  localparam int ENTRY_INDEX_LSB     = 32;
  localparam int ENTRY_PORT_LSB      = 37;
  localparam int ENTRY_TAG_LSB       = 40;
  localparam int ENTRY_WAVE_LSB      = 48;
  localparam int ENTRY_ERROR_BIT     = 57;

  logic reset;

  assign reset = !rst_n;

  // -------------------------------------------------------------------------
  // Common state
  // -------------------------------------------------------------------------

  logic [RING_SLOTS-1:0] arrival;
  logic [PORTS-1:0]      error_waiting;
  logic [7:0]            error_tag [PORTS];
  logic [PORTS-1:0]      error_send;
  logic [7:0]            outstanding;
  logic                  release_fire;

  // -------------------------------------------------------------------------
  // Append queues
  // -------------------------------------------------------------------------

  logic [PORTS-1:0]        grant;
  logic [PORTS-1:0]        candidate_valid;
  logic [APPEND_WIDTH-1:0] candidate [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : queues
    append_queue #(
      .WIDTH (APPEND_WIDTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (append_valid[p]),
      .push_data  (append_data[APPEND_WIDTH*p +: APPEND_WIDTH]),
      .pop        (grant[p]),
      .head_valid (candidate_valid[p]),
      .head_data  (candidate[p]),
      .credit     (append_credit[p])
    );
  end

  // -------------------------------------------------------------------------
  // Arrival checks
  // -------------------------------------------------------------------------

  // Every queue head is checked at once, so that the grant only selects
  logic [PORTS-1:0] outside_window;
  logic [PORTS-1:0] duplicate;

  for (genvar p = 0; p < PORTS; p++) begin : checks
    logic [15:0] wave;
    logic [15:0] distance;

    assign wave = candidate[p][APPEND_WAVE_LSB +: 16];
    assign distance = wave - head_id;
    assign outside_window[p] = distance >= 16'd128;
    assign duplicate[p] = arrival[wave[6:0]];
  end

  // -------------------------------------------------------------------------
  // Round-robin grant
  // -------------------------------------------------------------------------

  logic [PORTS-1:0] check_request;
  logic [PORTS-1:0] priority_mask;
  logic [PORTS-1:0] upper_request;
  logic [PORTS-1:0] upper_grant;
  logic [PORTS-1:0] lower_grant;
  logic             check_fire;

  // A port whose last error response still waits for an entry is skipped
  assign check_request = candidate_valid & ~error_waiting;
  assign upper_request = check_request & priority_mask;
  assign upper_grant = upper_request & -upper_request;
  assign lower_grant = check_request & -check_request;
  assign grant = (upper_request != '0) ? upper_grant : lower_grant;
  assign check_fire = check_request != '0;

  // Ports above the last grant come first
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (check_fire) begin
      priority_mask <= ~grant & -grant;
    end
  end

  // -------------------------------------------------------------------------
  // Checked append
  // -------------------------------------------------------------------------

  logic [APPEND_WIDTH-1:0] selected;
  logic [2:0]              selected_port;
  logic [15:0]             selected_wave;
  logic [7:0]              selected_tag;
  logic                    selected_outside;
  logic                    selected_duplicate;

  always_comb begin
    selected = '0;
    selected_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      selected = selected | (candidate[p] & {APPEND_WIDTH{grant[p]}});
      selected_port = selected_port | (grant[p] ? 3'(p) : 3'd0);
    end
  end

  assign selected_wave = selected[APPEND_WAVE_LSB +: 16];
  assign selected_tag = selected[APPEND_TAG_LSB +: 8];
  assign selected_outside = |(grant & outside_window);
  assign selected_duplicate = |(grant & duplicate);

  // Outcome, first condition that holds
  logic no_head_error;
  logic window_error;
  logic duplicate_error;
  logic reject;
  logic store;
  logic size_error;

  assign no_head_error = check_fire && !head_valid;
  assign window_error = check_fire && head_valid && selected_outside;
  assign duplicate_error = check_fire && head_valid && !selected_outside && selected_duplicate;
  assign reject = no_head_error || window_error || duplicate_error;
  assign store = check_fire && !reject;
  assign size_error = store && selected[APPEND_SIZE_BIT];

  // Pending entry
  // A 64-bit append is kept with a zero increment, so that its release
  // leaves the counter as it was.
  logic [6:0]  store_slot;
  logic [63:0] store_entry;

  assign store_slot = selected_wave[6:0];

  always_comb begin
    store_entry = '0;
    store_entry[ENTRY_INCREMENT_LSB +: 32] = selected[APPEND_SIZE_BIT] ? 32'd0 : selected[APPEND_INCREMENT_LSB +: 32];
    store_entry[ENTRY_INDEX_LSB +: 5] = selected[APPEND_INDEX_LSB +: 5];
    store_entry[ENTRY_PORT_LSB +: 3] = selected_port;
    store_entry[ENTRY_TAG_LSB +: 8] = selected_tag;
    store_entry[ENTRY_WAVE_LSB +: 9] = selected_wave[15:7];
    store_entry[ENTRY_ERROR_BIT] = selected[APPEND_SIZE_BIT];
  end

  // Error responses waiting for an entry
  always_ff @(posedge clk) begin
    if (reset) begin
      error_waiting <= '0;
    end else begin
      error_waiting <= (grant & {PORTS{reject}}) | (error_waiting & ~error_send);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reject && grant[p]) begin
        error_tag[p] <= selected_tag;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Dispatch records, head and tail
  // -------------------------------------------------------------------------

  logic       record_accept;
  logic [6:0] record_slot;
  logic       ring_full_next;

  assign record_accept = disp_valid && disp_ready;
  assign record_slot = head_valid ? tail_id[6:0] : disp_wave_id[6:0];

  // The ring stays full only without a release in the same cycle
  assign ring_full_next = !release_fire && ((outstanding == 8'd128) || ((outstanding == 8'd127) && record_accept));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_id <= '0;
      tail_id <= '0;
      outstanding <= '0;
      // The ring is empty after reset. The top holds disp_ready low at its
      // pin until this unit's reset has ended.
      disp_ready <= 1'b1;
    end else begin
      head_valid <= head_valid || record_accept;
      if (record_accept && !head_valid) begin
        head_id <= disp_wave_id;
      end else if (release_fire) begin
        head_id <= head_id + 16'd1;
      end
      if (record_accept) begin
        tail_id <= (head_valid ? tail_id : disp_wave_id) + 16'd1;
      end
      outstanding <= outstanding + {7'd0, record_accept} - {7'd0, release_fire};
      disp_ready <= !ring_full_next;
    end
  end

  // -------------------------------------------------------------------------
  // Ring memories
  // -------------------------------------------------------------------------

  logic [6:0]  head_slot;
  logic [6:0]  next_slot;
  logic [6:0]  read_slot;
  logic [63:0] sequence_read;
  logic [63:0] pending_read;

  // Read one cycle ahead: the slot after the head while the head is released
  assign head_slot = head_id[6:0];
  assign next_slot = head_slot + 7'd1;
  assign read_slot = release_fire ? next_slot : head_slot;

  ring_ram u_sequence_ram (
    .clk           (clk),
    .write_enable  (record_accept),
    .write_address (record_slot),
    .write_data    ({48'd0, disp_wave_id}),
    .read_enable   (head_valid),
    .read_address  (read_slot),
    .read_data     (sequence_read)
  );

  ring_ram u_pending_ram (
    .clk           (clk),
    .write_enable  (store),
    .write_address (store_slot),
    .write_data    (store_entry),
    .read_enable   (head_valid),
    .read_address  (read_slot),
    .read_data     (pending_read)
  );

  // Read data is usable when both words of the slot were in place before the
  // read edge. A word written at that same edge reads old, so the slot is
  // read again on the next edge.
  logic head_present;
  logic next_present;
  logic entry_ready;

  assign head_present = arrival[head_slot] && (outstanding != 8'd0);
  assign next_present = arrival[next_slot] && (outstanding > 8'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_ready <= 1'b0;
    end else begin
      entry_ready <= head_valid && (release_fire ? next_present : head_present);
    end
  end

  // -------------------------------------------------------------------------
  // Release
  // -------------------------------------------------------------------------

  logic [31:0]      entry_increment;
  logic [4:0]       entry_index;
  logic [2:0]       entry_port;
  logic [7:0]       entry_tag;
  logic             entry_error;
  logic [PORTS-1:0] free_any;
  logic [PORTS-1:0] port_open;
  logic [31:0]      counter [COUNTERS];
  logic [31:0]      counter_old;
  logic [31:0]      counter_sum;
  logic             record_error;

  assign entry_increment = pending_read[ENTRY_INCREMENT_LSB +: 32];
  assign entry_index = pending_read[ENTRY_INDEX_LSB +: 5];
  assign entry_port = pending_read[ENTRY_PORT_LSB +: 3];
  assign entry_tag = pending_read[ENTRY_TAG_LSB +: 8];
  assign entry_error = pending_read[ENTRY_ERROR_BIT];

  // A port with a waiting error response takes that entry first
  assign port_open = free_any & ~error_waiting;
  assign release_fire = entry_ready && release_enable && port_open[entry_port];

  assign counter_old = counter[entry_index];
  assign counter_sum = counter_old + entry_increment;
  assign record_error = release_fire && (sequence_read[15:0] != head_id);

  // Counters
  // A ring write wins over a release on the same counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_write && (counter_index == 5'(i))) begin
          counter[i] <= counter_wdata;
        end else if (release_fire && (entry_index == 5'(i))) begin
          counter[i] <= counter_sum;
        end
      end
    end
  end

  assign counter_rdata = counter[counter_index];

  // Arrival flags
  logic [RING_SLOTS-1:0] arrival_set;
  logic [RING_SLOTS-1:0] arrival_clear;

  always_comb begin
    for (int s = 0; s < RING_SLOTS; s++) begin
      arrival_set[s] = store && (store_slot == 7'(s));
      arrival_clear[s] = release_fire && (head_slot == 7'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival <= '0;
    end else begin
      arrival <= (arrival & ~arrival_clear) | arrival_set;
    end
  end

  // Error flags
  always_ff @(posedge clk) begin
    if (reset) begin
      error_set <= '0;
    end else begin
      error_set[ERR_NO_HEAD] <= no_head_error;
      error_set[ERR_WINDOW] <= window_error;
      error_set[ERR_DUPLICATE] <= duplicate_error;
      error_set[ERR_SIZE] <= size_error;
      error_set[ERR_RECORD] <= record_error;
    end
  end

  // -------------------------------------------------------------------------
  // Ordered-response entries
  // -------------------------------------------------------------------------

  logic [1:0]       free_count [PORTS];
  logic [PORTS-1:0] release_port;
  logic [PORTS-1:0] claim;
  logic [63:0]      release_result;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      release_port[p] = release_fire && (entry_port == 3'(p));
      free_any[p] = free_count[p] != 2'd0;
    end
  end

  assign error_send = error_waiting & free_any;
  assign claim = release_port | error_send;
  assign release_result = {entry_error, 31'd0, counter_old};

  // Two entries per port, claimed here and freed when the merge sends them
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < PORTS; p++) begin
        free_count[p] <= 2'd2;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        free_count[p] <= free_count[p] - {1'b0, claim[p]} + {1'b0, order_rsp_done[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_rsp_valid <= '0;
    end else begin
      order_rsp_valid <= claim;
    end
  end

  // Response registers
  for (genvar p = 0; p < PORTS; p++) begin : responses
    logic                 gated_clk;
    logic [RSP_WIDTH-1:0] response;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (claim[p] || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (release_port[p]) begin
        response <= {release_result, entry_tag};
      end else begin
        response <= {1'b1, 63'd0, error_tag[p]};
      end
    end

    assign order_rsp_data[RSP_WIDTH*p +: RSP_WIDTH] = response;
  end

  // The high wave ID bits are stored with each entry but never read, because
  // the window check already ties every entry to the head that releases it.
  logic unused_read_bits;

  assign unused_read_bits = ^{pending_read[63:ENTRY_ERROR_BIT+1], pending_read[ENTRY_WAVE_LSB +: 9], sequence_read[63:16]};

endmodule
