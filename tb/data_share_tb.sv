// ===========================================================================
// data_share_tb.sv
// Self-checking top-level testbench of the data share
// ===========================================================================

`timescale 1ns / 1ps

module data_share_tb;

  import data_share_pkg::*;
  import data_share_model::*;
  import data_share_bench::*;

  localparam logic [7:0] NODE           = 8'h40;
  localparam realtime    RING_PERIOD    = 4.0;
  localparam int         LATENCY_LIMIT  = 12;
  localparam real        ATOMICS_FLOOR  = 6.0;

  // Longest wait of a request behind a hot word: the unloaded bound, eight
  // two-cycle grants of the bank and two more for its own queue
  localparam int         HOT_WAIT_LIMIT = LATENCY_LIMIT + 2 * 8 * 2 + 2 * 2;

  // Longest gap between two responses of one port while all eight ports
  // keep one bank busy: eight two-cycle grants and a little skew between ports
  localparam int         SERVICE_GAP_LIMIT = 8 * 2 + 4;

  // ===========================================================================
  // Design ports
  // ===========================================================================

  logic            clk           = 1'b0;
  logic            rst_n         = 1'b0;
  logic [7:0]      req_valid     = '0;
  wire  [7:0]      req_ready;
  logic [1279:0]   req_data      = '0;
  wire  [7:0]      rsp_valid;
  logic [7:0]      rsp_ready     = '0;
  wire  [575:0]    rsp_data;
  logic            disp_valid    = 1'b0;
  wire             disp_ready;
  logic [15:0]     disp_wave_id  = '0;
  logic            rr_clk        = 1'b0;
  logic            rr_rst_n      = 1'b0;
  logic            rr_in_valid   = 1'b0;
  logic [7:0]      rr_in_data    = '0;
  wire             rr_out_valid;
  wire  [7:0]      rr_out_data;
  logic            scan_en       = 1'b0;
  logic [7:0]      scan_in       = '0;
  wire  [7:0]      scan_out;
  logic [63:0]     scan_part_in  = '0;
  wire  [63:0]     scan_part_out;

  data_share dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_wave_id  (disp_wave_id),
    .rr_clk        (rr_clk),
    .rr_rst_n      (rr_rst_n),
    .rr_in_valid   (rr_in_valid),
    .rr_in_data    (rr_in_data),
    .rr_out_valid  (rr_out_valid),
    .rr_out_data   (rr_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_part_in  (scan_part_in),
    .scan_part_out (scan_part_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  block_model     model;
  random_source   random;
  random_source   ring_random;
  string          test_name;
  realtime        core_period = 0.9;
  bit             core_hold = 0;

  // A new ring_period takes effect at the next rising edge of rr_clk, and
  // ring_stretch lengthens the next low phase once
  realtime        ring_period = RING_PERIOD;
  realtime        ring_stretch = 0.0;
  realtime        ring_cycle_period = RING_PERIOD;

  // Core side
  longint         cycle = 0;
  event           sampled;
  request         queue_of[PORTS][$];
  request         current[PORTS];
  logic [7:0]     free_tags[PORTS][$];
  int             idle_percent[PORTS] = '{default: 0};
  int             ready_percent[PORTS] = '{default: 0};
  bit             ready_low[PORTS] = '{default: 0};
  logic [15:0]    disp_queue[$];
  bit             disp_current_valid = 0;
  logic [15:0]    disp_current = '0;
  bit             want_rst_n = 0;
  int             low_edges = 0;
  int             high_edges = 0;
  int             resets_seen = 0;
  realtime        reset_fall[$];
  realtime        reset_rise[$];

  logic [7:0]     edge_valid = '0;
  logic [7:0]     edge_rsp_ready = '0;
  logic           edge_disp_valid = '0;
  logic [7:0]     seen_ready = '0;
  logic [7:0]     seen_rsp_valid = '0;
  logic [575:0]   seen_rsp_data = '0;
  logic           seen_disp_ready = '0;
  logic [7:0]     prior_rsp_valid = '0;
  logic [575:0]   prior_rsp_data = '0;
  longint         first_valid[PORTS] = '{default: 0};

  // Statistics
  int             answered_total = 0;
  int             answered_atomics = 0;
  longint         window_start = 0;
  longint         window_end = 0;
  int             window_atomics = 0;
  int             worst_latency = 0;
  string          worst_latency_text;
  bit             measure_latency = 0;
  int             hot_wait_worst = 0;
  bit             hot_wait_ports[PORTS] = '{default: 0};
  int             ordered_responses = 0;
  int             released_responses = 0;

  // Ring side
  longint         ring_cycle = 0;
  ring_packet     ring_queue[$];
  ring_packet     ring_current;
  int             ring_send_index = 0;
  int             ring_gap = 0;
  int             ring_reset_cycles = 0;
  int             ring_low_edges = 0;
  bit             edge_ring_reset = 0;
  bit             edge_ring_valid = 0;
  logic [7:0]     edge_ring_data = '0;
  int             ring_position = -1;
  bit             ring_node_packet = 0;
  ring_packet     ring_sending;
  ring_packet     ring_tracked;
  int             foreign_packets = 0;
  int             node_packets = 0;
  realtime        settle_end = -1.0;
  realtime        ring_last_launch = -1.0e6;

  // Planned launches stand off their steps by this much, so that no rr_clk
  // edge meets a clk edge
  realtime        launch_skew = 0.0;
  ring_packet     powerup_packet;

  // Handles are tested for null through these functions: a null comparison
  // inside a longer condition is folded wrongly by one simulator's optimizer
  function automatic bit have_request(request r);
    return r != null;
  endfunction

  function automatic bit have_packet(ring_packet packet);
    return packet != null;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk = 1'b1;
      #(core_period / 2.0);
      clk = 1'b0;
      wait (!core_hold);
    end
  end

  // The ring clock starts out of phase with the core clock
  initial begin : ring_clock
    #1.3;
    forever begin
      ring_cycle_period = ring_period;
      rr_clk = 1'b1;
      #(ring_cycle_period / 2.0);
      rr_clk = 1'b0;
      #(ring_cycle_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // ===========================================================================
  // Core side: transfers at each edge, inputs a quarter period later,
  // outputs sampled three quarters into the cycle
  // ===========================================================================

  function automatic bit reset_judged();
    return (!rst_n && low_edges >= 2) || (rst_n && high_edges == 1 && resets_seen > 0);
  endfunction

  function automatic bit core_running();
    return rst_n && high_edges >= 3 && resets_seen > 0;
  endfunction

  function automatic void edge_transfers();
    edge_valid = req_valid;
    edge_rsp_ready = rsp_ready;
    edge_disp_valid = disp_valid;

    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == 2)
        resets_seen++;
    end else begin
      high_edges++;
      low_edges = 0;
    end

    // Requests before responses, so that a request and a response at one edge are left unordered
    for (int p = 0; p < PORTS; p++) begin
      if (edge_valid[p] && seen_ready[p] === 1'b1) begin
        if (!rst_n || resets_seen == 0)
          log::fail($sformatf("port %0d accepted a request during core reset", p));
        current[p].accept_cycle = cycle;
        model.accept(current[p]);
        current[p] = null;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (seen_rsp_valid[p] === 1'b1 && edge_rsp_ready[p]) begin
        logic [7:0]  tag;
        logic [63:0] data;
        request      r;
        bit          immediate;
        tag = seen_rsp_data[RSP_WIDTH*p +: 8];
        data = seen_rsp_data[RSP_WIDTH*p + 8 +: 64];
        if ($isunknown(tag)) begin
          log::fail($sformatf("port %0d: response tag unknown", p));
          continue;
        end
        immediate = model.ordering.immediate.exists(tag_key(p, tag));
        r = model.respond(p, tag, data, first_valid[p]);
        if (r == null)
          continue;
        free_tags[p].push_back(tag);
        answered_total++;
        if (r.opcode == OP_APPEND) begin
          ordered_responses++;
          if (!immediate)
            released_responses++;
        end
        if (is_atomic(r.opcode)) begin
          answered_atomics++;
          if (cycle > window_start && cycle <= window_end)
            window_atomics++;
        end
        if (measure_latency && r.valid_cycle - r.accept_cycle > worst_latency) begin
          worst_latency = int'(r.valid_cycle - r.accept_cycle);
          worst_latency_text = r.describe();
        end
        if (hot_wait_ports[p] && r.valid_cycle - r.accept_cycle > hot_wait_worst)
          hot_wait_worst = int'(r.valid_cycle - r.accept_cycle);
      end
    end

    if (edge_disp_valid && seen_disp_ready === 1'b1) begin
      model.record(disp_current);
      disp_current_valid = 0;
    end
  endfunction

  function automatic void plan_inputs(ref logic [7:0] valid, ref logic [1279:0] data,
                                      ref logic [7:0] ready, ref logic dispatch, ref logic [15:0] wave);
    bit presenting;
    presenting = want_rst_n;
    for (int p = 0; p < PORTS; p++) begin
      if (!have_request(current[p]) && presenting && queue_of[p].size() > 0 && free_tags[p].size() > 0 &&
          (idle_percent[p] == 0 || !random.chance(idle_percent[p]))) begin
        current[p] = queue_of[p].pop_front();
        current[p].port = p;
        current[p].tag = free_tags[p].pop_front();
      end
      valid[p] = current[p] != null;
      if (current[p] != null)
        data[REQ_WIDTH*p +: REQ_WIDTH] = current[p].pack();
      ready[p] = want_rst_n && !ready_low[p] && (ready_percent[p] >= 100 || random.chance(ready_percent[p]));
    end
    if (!disp_current_valid && presenting && disp_queue.size() > 0) begin
      disp_current = disp_queue.pop_front();
      disp_current_valid = 1;
    end
    dispatch = disp_current_valid;
    wave = disp_current;
  endfunction

  // A core reset drops every request in flight and whatever the bench still holds
  function automatic void drop_traffic();
    request open[$];
    open = model.open_list();
    foreach (open[i])
      free_tags[open[i].port].push_back(open[i].tag);
    for (int p = 0; p < PORTS; p++) begin
      if (current[p] != null)
        free_tags[p].push_back(current[p].tag);
      current[p] = null;
      queue_of[p].delete();
    end
    disp_current_valid = 0;
    disp_queue.delete();
    model.reset();
  endfunction

  function automatic void sample_outputs();
    prior_rsp_valid = seen_rsp_valid;
    prior_rsp_data = seen_rsp_data;
    seen_ready = req_ready;
    seen_rsp_valid = rsp_valid;
    seen_rsp_data = rsp_data;
    seen_disp_ready = disp_ready;

    if (reset_judged()) begin
      if (seen_ready !== 8'b0 || seen_disp_ready !== 1'b0 || seen_rsp_valid !== 8'b0)
        log::fail($sformatf("during core reset req_ready %b disp_ready %b rsp_valid %b, expected all 0",
                            seen_ready, seen_disp_ready, seen_rsp_valid));
      return;
    end
    if (!(rst_n && resets_seen > 0 && high_edges >= 2))
      return;

    if ($isunknown(seen_ready) || $isunknown(seen_rsp_valid) || $isunknown(seen_disp_ready))
      log::fail($sformatf("control output unknown: req_ready %b rsp_valid %b disp_ready %b",
                          seen_ready, seen_rsp_valid, seen_disp_ready));

    // Ready rises within three cycles after the reset
    if (high_edges == 3 && (seen_ready !== 8'hff || seen_disp_ready !== 1'b1))
      log::fail($sformatf("three cycles after core reset req_ready %b disp_ready %b, expected all 1",
                          seen_ready, seen_disp_ready));

    for (int p = 0; p < PORTS; p++) begin
      if (high_edges > 2 && prior_rsp_valid[p] === 1'b1 && !edge_rsp_ready[p]) begin
        if (seen_rsp_valid[p] !== 1'b1 ||
            seen_rsp_data[RSP_WIDTH*p +: RSP_WIDTH] !== prior_rsp_data[RSP_WIDTH*p +: RSP_WIDTH])
          log::fail($sformatf("port %0d: response changed before rsp_ready took it, 0x%018h to %b/0x%018h",
                              p, prior_rsp_data[RSP_WIDTH*p +: RSP_WIDTH], seen_rsp_valid[p],
                              seen_rsp_data[RSP_WIDTH*p +: RSP_WIDTH]));
      end
      if (seen_rsp_valid[p] === 1'b1 && (prior_rsp_valid[p] !== 1'b1 || edge_rsp_ready[p]))
        first_valid[p] = cycle;
    end

    if (seen_disp_ready === 1'b1 && model.ordering.outstanding() >= RING_SLOTS)
      log::fail($sformatf("disp_ready is 1 while %0d waves are outstanding", model.ordering.outstanding()));
  endfunction

  initial begin : core_loop
    logic [7:0]    valid;
    logic [1279:0] data;
    logic [7:0]    ready;
    logic          dispatch;
    logic [15:0]   wave;

    valid = '0;
    data = '0;
    ready = '0;
    dispatch = 1'b0;
    wave = '0;
    forever begin
      @(posedge clk);
      cycle++;
      log::cycle = cycle;
      edge_transfers();
      model.tick();
      plan_inputs(valid, data, ready, dispatch, wave);
      if (!want_rst_n && rst_n) begin
        valid = '0;
        ready = '0;
        dispatch = 1'b0;
        drop_traffic();
        reset_fall.push_back($realtime + core_period * 0.25);
      end else if (want_rst_n && !rst_n) begin
        reset_rise.push_back($realtime + core_period * 0.25);
      end

      #(core_period * 0.25);
      rst_n = want_rst_n;
      req_valid = valid;
      req_data = data;
      rsp_ready = ready;
      disp_valid = dispatch;
      disp_wave_id = wave;

      #(core_period * 0.5);
      sample_outputs();
      -> sampled;
    end
  end

  // ===========================================================================
  // Ring side: the same scheme on rr_clk
  // ===========================================================================

  // 0: no core reset within the window, 1: some, 2: reset all through it
  function automatic int reset_overlap(realtime from_time, realtime to_time);
    int touched;
    touched = 0;
    foreach (reset_fall[i]) begin
      realtime low_end;
      low_end = i < reset_rise.size() ? reset_rise[i] : 1.0e12;
      if (reset_fall[i] <= to_time && low_end >= from_time) begin
        touched = 1;
        if (reset_fall[i] <= from_time && low_end >= to_time)
          return 2;
      end
    end
    return touched;
  endfunction

  function automatic void finish_packet(ring_packet packet);
    logic [7:0]  allowed;
    logic [31:0] data;
    int          overlap;
    bit          certain;

    packet.finished = 1;
    packet.reply_time = $realtime;
    packet.status = packet.reply[4];
    data = {packet.reply[3], packet.reply[2], packet.reply[1], packet.reply[0]};
    packet.read_data = data;

    // Status derived from the core reset around the access
    overlap = reset_overlap(packet.launch_time - 8 * ring_period, packet.reply_time);
    certain = overlap == 0 || reset_overlap(packet.launch_time - 3 * ring_period, packet.reply_time) == 2;
    allowed = packet.allowed;
    if (allowed == 8'b0) begin
      if (overlap == 0)
        allowed = STATUS_DONE;
      else if (certain)
        allowed = STATUS_RESET;
      else
        allowed = STATUS_DONE | STATUS_RESET;
    end

    // A request left over from power-up may hold the handshake for eight
    // rr_clk cycles after both resets have ended
    if (settle_end < 0.0 || packet.launch_time <= settle_end)
      allowed |= STATUS_BUSY;

    if (!(packet.status inside {STATUS_DONE, STATUS_RESET, STATUS_BUSY, STATUS_LATE}) ||
        (packet.status & allowed) == 8'b0)
      log::fail($sformatf("%s launched at core cycle %0d: status 0x%02h, expected one of mask 0x%02h",
                          packet.describe(), packet.launch_cycle, packet.status, allowed));

    if (packet.write || packet.status !== STATUS_DONE) begin
      if (data !== 32'b0)
        log::fail($sformatf("%s: bytes 6 to 9 changed to 0x%08h with status 0x%02h",
                            packet.describe(), data, packet.status));
    end

    if (packet.write) begin
      if (packet.status === STATUS_DONE && certain)
        model.write_reply(packet.index, packet.write_data, 1, packet.launch_cycle);
      else if (packet.status === STATUS_LATE || !certain)
        model.write_maybe(packet.index, packet.write_data);
      else
        model.write_reply(packet.index, packet.write_data, 0, packet.launch_cycle);
    end else if (packet.status === STATUS_DONE && packet.judge) begin
      if (certain && rst_n)
        model.read_check(packet.index, data, packet.launch_cycle, packet.launch_floor);
      else
        log::unchecked++;
    end
  endfunction

  function automatic void ring_edge();
    edge_ring_reset = !rr_rst_n;
    edge_ring_valid = rr_in_valid && rr_rst_n;
    edge_ring_data = rr_in_data;
    if (edge_ring_reset) begin
      ring_low_edges++;
      ring_position = -1;
      ring_tracked = null;
      return;
    end
    if (settle_end < 0.0 && ring_low_edges > 0 && rst_n && resets_seen > 0)
      settle_end = $realtime + 8 * ring_period;

    if (!edge_ring_valid) begin
      ring_position = -1;
      ring_tracked = null;
      return;
    end

    ring_position++;
    if (ring_position == 0) begin
      ring_node_packet = edge_ring_data == NODE;
      ring_tracked = ring_node_packet ? ring_sending : null;
      if (ring_node_packet && (!have_packet(ring_tracked) || !ring_tracked.node))
        log::fail("bench: node packet without its record");
    end

    // Launch points
    if (have_packet(ring_tracked) && ((!ring_tracked.write && ring_position == 1) ||
                                 (ring_tracked.write && ring_position == 5))) begin
      ring_tracked.launched = 1;
      ring_tracked.launch_cycle = cycle;
      ring_tracked.launch_time = $realtime;
      ring_last_launch = $realtime;
      ring_tracked.launch_floor = model.requests_floor(ring_tracked.index);
      if (ring_tracked.write)
        model.write_launch(ring_tracked.index, ring_tracked.write_data);
    end
  endfunction

  function automatic void ring_sample();
    if (edge_ring_reset) begin
      if (ring_low_edges >= 1 && rr_out_valid !== 1'b0)
        log::fail($sformatf("rr_out_valid %b during ring reset", rr_out_valid));
      return;
    end
    if (ring_low_edges == 0)
      return;

    if (rr_out_valid !== edge_ring_valid) begin
      log::fail($sformatf("rr_out_valid %b, expected %b one rr_clk cycle after the input", rr_out_valid,
                          edge_ring_valid));
      return;
    end
    if (!edge_ring_valid)
      return;

    if (have_packet(ring_tracked) && ring_position >= 6 && ring_position <= 10) begin
      ring_tracked.reply.push_back(rr_out_data);
      if (ring_position == 10)
        finish_packet(ring_tracked);
    end else if (rr_out_data !== edge_ring_data) begin
      log::fail($sformatf("ring byte %0d of a %0s packet forwarded as 0x%02h, expected 0x%02h", ring_position,
                          ring_node_packet ? "node" : "foreign", rr_out_data, edge_ring_data));
    end
  endfunction

  function automatic void ring_drive();
    if (ring_reset_cycles > 0) begin
      ring_reset_cycles--;
      rr_rst_n = 1'b0;
      rr_in_valid = ring_random.chance(50);
      rr_in_data = 8'(ring_random.next());
      if (ring_current != null) begin
        if (ring_current.launched && ring_current.write && !ring_current.finished)
          model.write_maybe(ring_current.index, ring_current.write_data);
        ring_current.aborted = 1;
        ring_current.finished = 1;
        ring_current = null;
      end
      if (have_packet(ring_sending) && !ring_sending.finished) begin
        if (ring_sending.launched && ring_sending.write)
          model.write_maybe(ring_sending.index, ring_sending.write_data);
        ring_sending.aborted = 1;
        ring_sending.finished = 1;
      end
      ring_gap = 0;
      return;
    end

    rr_rst_n = 1'b1;
    if (!have_packet(ring_current) && ring_gap == 0 && ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
      ring_sending = ring_current;
      ring_send_index = 0;
      if (ring_current.node)
        node_packets++;
      else
        foreign_packets++;
    end

    if (ring_current != null) begin
      rr_in_valid = 1'b1;
      rr_in_data = ring_current.bytes[ring_send_index];
      ring_send_index++;
      if (ring_send_index == ring_current.bytes.size()) begin
        if (!ring_current.node || ring_current.bytes.size() < 11)
          ring_current.finished = 1;
        ring_current = null;
        ring_gap = 1;
      end
    end else begin
      rr_in_valid = 1'b0;
      rr_in_data = 8'(ring_random.next());
      if (ring_gap > 0)
        ring_gap--;
    end
  endfunction

  initial begin : ring_loop
    forever begin
      @(posedge rr_clk);
      ring_cycle++;
      ring_edge();
      #(ring_cycle_period * 0.25);
      ring_drive();
      #(ring_cycle_period * 0.5);
      ring_sample();
    end
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  function automatic logic [15:0] byte_address(int group, int bank, int row, int half = 0);
    logic [12:0] word;
    word = {8'(row), 3'(bank), 2'(group)};
    return {word, 1'(half), 2'b0};
  endfunction

  function automatic logic [15:0] word_address(int word, int half = 0);
    return {13'(word), 1'(half), 2'b0};
  endfunction

  // A request whose ignored bits are random
  function automatic request make(int port, logic [3:0] opcode, logic size, logic [15:0] address,
                                  logic [63:0] operand = 64'b0, logic [63:0] compare = 64'b0);
    request      r;
    logic [63:0] noise;
    r = new();
    r.port = port;
    r.opcode = opcode;
    r.size = size;
    r.reserved = 3'(random.next());
    noise = random.next();
    r.address = address;
    r.operand = operand;
    r.compare = compare;
    if (opcode == OP_APPEND) begin
      r.address = {noise[15:5], address[4:0]};
      r.operand = {noise[63:32], operand[31:0]};
      r.compare = {random.next() & 64'hffff_ffff_ffff_0000} | {48'b0, compare[15:0]};
      return r;
    end
    r.address[1:0] = noise[1:0];
    if (size)
      r.address[2] = noise[2];
    if (!size) begin
      r.operand[63:32] = noise[63:32];
      r.compare[63:32] = noise[47:16];
    end
    if (opcode != OP_CAS)
      r.compare = random.next();
    if (opcode == OP_LOAD || opcode > OP_APPEND)
      r.operand = random.next();
    return r;
  endfunction

  function automatic request send(int port, logic [3:0] opcode, logic size, logic [15:0] address,
                                  logic [63:0] operand = 64'b0, logic [63:0] compare = 64'b0);
    request r;
    r = make(port, opcode, size, address, operand, compare);
    queue_of[port].push_back(r);
    return r;
  endfunction

  function automatic request append(int port, int counter, logic [15:0] wave, logic [31:0] increment,
                                    bit size = 0);
    return send(port, OP_APPEND, size, 16'(counter), {32'b0, increment}, {48'b0, wave});
  endfunction

  function automatic void dispatch(logic [15:0] wave);
    disp_queue.push_back(wave);
  endfunction

  // Records that must reach the ordering unit before any append is sent
  task automatic dispatch_ahead(logic [15:0] wave, int count);
    for (int i = 0; i < count; i++)
      dispatch(wave + 16'(i));
    wait_sent();
    wait_cycles(ARRIVAL_CYCLES);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic bit ports_empty();
    for (int p = 0; p < PORTS; p++)
      if (queue_of[p].size() > 0 || have_request(current[p]))
        return 0;
    return !disp_current_valid && disp_queue.size() == 0;
  endfunction

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (!ports_empty()) begin
      @(sampled);
      if (++waited > limit) begin
        log::fail("requests not accepted within the wait limit");
        return;
      end
    end
  endtask

  // Waits until every accepted request has its response
  task automatic wait_drain(int limit = 20000);
    int     waited;
    request open[$];
    waited = 0;
    while (!ports_empty() || model.open_requests() > 0) begin
      @(sampled);
      if (++waited > limit) begin
        log::fail($sformatf("%0d requests unanswered after %0d cycles", model.open_requests(), limit));
        open = model.open_list();
        foreach (open[i])
          $display("  %s", open[i].describe());
        return;
      end
    end
  endtask

  task automatic core_reset(int cycles);
    want_rst_n = 0;
    wait_cycles(cycles);
    want_rst_n = 1;
  endtask

  task automatic wait_running();
    while (!core_running())
      @(sampled);
  endtask

  // ===========================================================================
  // Ring tasks
  // ===========================================================================

  task automatic ring_wait(ring_packet packet);
    while (!packet.finished)
      @(posedge rr_clk);
  endtask

  function automatic ring_packet ring_post(bit write, logic [6:0] index, logic [31:0] data = 32'b0,
                                           logic [7:0] allowed = 8'b0);
    ring_packet packet;
    packet = new();
    packet.node_access(NODE, write, index, data);
    packet.allowed = allowed;
    ring_queue.push_back(packet);
    return packet;
  endfunction

  // Registers of the ordering unit are read once it has settled
  task automatic settle();
    int waited;
    waited = 0;
    while (!model.ordering.quiet(cycle) && waited < 400) begin
      @(sampled);
      waited++;
    end
  endtask

  task automatic ring_read(logic [6:0] index, output logic [31:0] data, input logic [7:0] allowed = 8'b0);
    ring_packet packet;
    if (index inside {REG_ERROR, REG_HEAD, REG_TAIL} || index >= REG_COUNTER)
      settle();
    packet = ring_post(0, index, 32'b0, allowed);
    ring_wait(packet);
    data = packet.read_data;
  endtask

  task automatic ring_write(logic [6:0] index, logic [31:0] data, logic [7:0] allowed = 8'b0);
    ring_packet packet;
    packet = ring_post(1, index, data, allowed);
    ring_wait(packet);
  endtask

  // Reads a register and compares it with a value that the test knows
  task automatic ring_expect(logic [6:0] index, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_packet  packet;
    packet = ring_post(0, index);
    packet.judge = 0;
    ring_wait(packet);
    data = packet.read_data;
    if (packet.status !== STATUS_DONE)
      log::fail($sformatf("%s: read of register 0x%02h gave status 0x%02h", what, index, packet.status));
    else if (data !== expected)
      log::fail($sformatf("%s: register 0x%02h expected 0x%08h seen 0x%08h", what, index, expected, data));
  endtask

  function automatic void foreign_packet(int length);
    ring_packet packet;
    packet = new();
    for (int i = 0; i < length; i++)
      packet.bytes.push_back(8'(random.next()));
    if (packet.bytes[0] == NODE)
      packet.bytes[0] = NODE ^ 8'h01;
    if (length > 3)
      packet.bytes[3] = NODE;
    ring_queue.push_back(packet);
  endfunction

  // The node's address and a read command at bytes 16 and 17 of each 16
  function automatic void long_packet(int length);
    ring_packet packet;
    packet = new();
    for (int i = 0; i < length; i++) begin
      case (i % 16)
        0:       packet.bytes.push_back(NODE);
        1:       packet.bytes.push_back({1'b0, REG_CONTROL});
        default: packet.bytes.push_back(8'(random.next()));
      endcase
    end
    packet.bytes[0] = NODE ^ 8'h01;
    ring_queue.push_back(packet);
  endfunction

  task automatic wait_settled();
    while (settle_end < 0.0 || $realtime <= settle_end)
      @(posedge rr_clk);
  endtask

  task automatic ring_idle();
    while (ring_queue.size() > 0 || have_packet(ring_current))
      @(posedge rr_clk);
    repeat (2) @(posedge rr_clk);
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_cycles = cycles;
    while (ring_reset_cycles > 0)
      @(posedge rr_clk);
  endtask

  // Reads every register whose value the model holds
  task automatic read_back();
    logic [31:0] data;
    ring_read(REG_CONTROL, data);
    ring_read(REG_ERROR, data);
    ring_read(REG_HEAD, data);
    ring_read(REG_TAIL, data);
    for (int p = 0; p < PORTS; p++)
      ring_read(7'(REG_REQUESTS + p), data);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Shared steps
  // ---------------------------------------------------------------------------

  // 64-bit stores of random values, spread over the ports
  task automatic init_words(int words[$]);
    foreach (words[i])
      void'(send(i % PORTS, OP_STORE, 1, word_address(words[i]), random.next()));
    wait_drain();
  endtask

  function automatic int word_of(int group, int bank, int row);
    return (row << 5) | (bank << 2) | group;
  endfunction

  function automatic logic [3:0] random_atomic();
    return 4'(OP_ADD + random.below(OP_CAS - OP_ADD + 1));
  endfunction

  // An operand that often holds the values where signs, carries and limits turn
  function automatic logic [63:0] pick_value(int size_mode);
    logic [63:0] edges[$];
    logic [63:0] value;
    edges = {64'h0, 64'h1, 64'h2, 64'h7fff_ffff, 64'h8000_0000, 64'hffff_ffff, 64'hffff_fffe,
             64'h1_0000_0000, 64'h7fff_ffff_ffff_ffff, 64'h8000_0000_0000_0000, 64'hffff_ffff_ffff_ffff,
             64'h8000_0000_ffff_ffff, 64'hffff_ffff_8000_0000, 64'hffff_ffff_0000_0000};
    value = random.chance(60) ? edges[random.below(edges.size())] : random.next();
    if (size_mode == 1)
      value = {random.next() >> 32, value[31:0]};
    else if (size_mode == 2)
      value = {value[31:0], 32'(random.next())};
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Every opcode in both sizes on both halves
  // ---------------------------------------------------------------------------

  task automatic test_opcodes();
    // Every bank sees every opcode in every size mode (64-bit, low half, high half),
    // and every variant of the opcodes that compare
    for (int bank = 0; bank < 32; bank++) begin
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode == OP_APPEND)
          continue;
        for (int mode = 0; mode < 3; mode++) begin
          for (int pass = 0; pass < 6; pass++) begin
            int          variant;
            int          port;
            int          word;
            logic [63:0] old;
            logic [63:0] operand;
            logic [63:0] compare;
            logic [63:0] half;

            if (!(opcode inside {OP_SMIN, OP_UMIN, OP_SMAX, OP_UMAX, OP_INC, OP_CAS}) && pass >= 2)
              break;
            variant = (bank + opcode + mode + 3 * pass) % 6;
            if (opcode inside {OP_SMIN, OP_UMIN, OP_SMAX, OP_UMAX, OP_INC, OP_CAS})
              variant = pass;
            port = (bank + opcode + pass) % PORTS;
            word = ((opcode * 3 + mode + 1) << 5) | bank;
            old = pick_value(mode);
            operand = pick_value(mode);
            half = mode == 2 ? old >> 32 : (mode == 1 ? old & 64'hffff_ffff : old);

            case (opcode)
              OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX: begin
                // Negative against positive, both ways, two negatives, and equal upper halves
                if (variant < 3) begin
                  logic [63:0] negative;
                  logic [63:0] positive;
                  negative = mode == 0 ? (random.next() | 64'h8000_0000_0000_0000) : (random.next() | 64'h8000_0000);
                  positive = mode == 0 ? (random.next() & 64'h7fff_ffff_ffff_ffff) : (random.next() & 64'h7fff_ffff);
                  half = variant == 1 ? positive : negative;
                  operand = variant == 0 ? positive : negative;
                end else if (variant < 5) begin
                  logic [63:0] upper;
                  upper = random.next();
                  half = random.next();
                  operand = random.next();
                  if (mode == 0) begin
                    half[63:32] = upper[63:32];
                    operand[63:32] = upper[63:32];
                  end else begin
                    half[31:16] = upper[31:16];
                    operand[31:16] = upper[31:16];
                  end
                  if ((variant == 3) == (half[31:0] > operand[31:0])) begin
                    logic [63:0] swap;
                    swap = half;
                    half = operand;
                    operand = swap;
                  end
                end
              end
              OP_INC: begin
                // At the limit, past it, just below it, and at the top of the range
                case (variant)
                  0: operand = half;
                  1: operand = half == 0 ? 64'b0 : half - 1;
                  2: operand = half + 1;
                  3: begin
                    half = mode == 0 ? '1 : 64'hffff_ffff;
                    operand = half;
                  end
                  4: begin
                    half = 0;
                    operand = 0;
                  end
                  default: ;
                endcase
              end
              OP_ADD: begin
                if (variant == 0) begin
                  half = mode == 0 ? '1 : 64'hffff_ffff;
                  operand = 1;
                end
              end
              default: ;
            endcase

            // The old value goes back into its half
            if (mode == 0)
              old = half;
            else if (mode == 1)
              old[31:0] = half[31:0];
            else
              old[63:32] = half[31:0];

            // A compare-swap that hits writes a value unlike the old one
            compare = random.next();
            if (opcode == OP_CAS) begin
              compare = variant % 2 == 0 ? half : half ^ (64'd1 << random.below(mode == 0 ? 64 : 32));
              if (operand[31:0] == half[31:0])
                operand = ~operand;
            end

            void'(send(port, OP_STORE, 1, word_address(word), old));
            void'(send(port, 4'(opcode), mode == 0, word_address(word, mode == 2), operand, compare));
            if (variant >= 4)
              void'(send(port, random_atomic(), mode == 0, word_address(word, mode == 2), pick_value(mode),
                         random.chance(50) ? half : random.next()));
            void'(send(port, OP_LOAD, 1, word_address(word)));
          end
        end
      end
    end
    wait_drain();

    // Compare-swaps that hit on all-zero and all-one values, from every port into every bank
    for (int bank = 0; bank < 32; bank++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int mode = 0; mode < 6; mode++) begin
          logic [63:0] value;
          int          word;
          word = ((110 + 6 * p + mode) << 5) | bank;
          value = mode % 2 ? '1 : '0;
          void'(send(p, OP_STORE, 1, word_address(word), value));
          void'(send(p, OP_CAS, mode < 2, word_address(word, mode >= 4), ~value, value));
          void'(send(p, OP_LOAD, 1, word_address(word)));
        end
      end
    end
    wait_drain();

    // Back-to-back atomics of mixed sizes on one word from two ports, in every bank
    for (int bank = 0; bank < 32; bank++) begin
      int words[$];
      words = {(100 << 5) | bank};
      init_words(words);
      for (int i = 0; i < 6; i++) begin
        void'(send(bank % PORTS, random_atomic(), i % 3 == 0, word_address(words[0], i % 2),
                   (random.next() << 8) | 64'(2 * i + 1), random.chance(50) ? 64'b0 : random.next()));
        void'(send((bank + 3) % PORTS, random_atomic(), i % 3 == 1, word_address(words[0], (i + 1) % 2),
                   (random.next() << 8) | 64'(2 * i + 2), random.chance(50) ? 64'b0 : random.next()));
      end
      void'(send((bank + 5) % PORTS, OP_LOAD, 1, word_address(words[0])));
    end
    wait_drain();

    // 32-bit operations on both halves of one word from two ports at once
    for (int round = 0; round < 8; round++) begin
      int word;
      word = 4000 + round * 5;
      void'(send(0, OP_STORE, 1, word_address(word), random.next()));
      wait_drain();
      for (int i = 0; i < 6; i++) begin
        void'(send(1 + round % 3, random_atomic(), 0, word_address(word, 0), pick_value(1), random.next()));
        void'(send(5 + round % 3, random_atomic(), 0, word_address(word, 1), pick_value(1), random.next()));
      end
      void'(send(4, OP_LOAD, 1, word_address(word)));
    end
    wait_drain();

    // 64-bit compare-swaps that miss by one bit of either half
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      int          port;
      int          word;
      logic [63:0] old;
      port = bit_index % PORTS;
      word = 6000 + bit_index;
      old = random.next();
      void'(send(port, OP_STORE, 1, word_address(word), old));
      void'(send(port, OP_CAS, 1, word_address(word), ~old, old ^ (64'd1 << bit_index)));
      void'(send(port, OP_LOAD, 1, word_address(word)));
      void'(send(port, OP_CAS, 1, word_address(word), {~old[31:0], old[63:32]}, old));
      void'(send(port, OP_LOAD, 1, word_address(word)));
    end
    wait_drain();

    // Swaps of one half beside a distinct other half
    for (int round = 0; round < 16; round++) begin
      for (int half = 0; half < 2; half++) begin
        int          port;
        int          word;
        logic [63:0] old;
        logic [31:0] value;
        port = (round + half) % PORTS;
        word = 6100 + 2 * round + half;
        old = random.next();
        if (old[63:32] == old[31:0])
          old[63] = !old[63];
        value = half ? old[63:32] : old[31:0];
        void'(send(port, OP_STORE, 1, word_address(word), old));
        void'(send(port, OP_CAS, 0, word_address(word, half), {32'(random.next()), ~value},
                   round % 2 ? {value, value} : {32'(random.next()), value}));
        void'(send(port, OP_LOAD, 1, word_address(word)));
        void'(send(port, OP_CAS, 0, word_address(word, half), 64'(random.next()),
                   {value, value ^ (32'd1 << round)}));
        void'(send(port, OP_XCHG, 0, word_address(word, half), {32'(random.next()), value ^ 32'h5a5a_a5a5}));
        void'(send(port, OP_LOAD, 1, word_address(word)));
      end
    end
    wait_drain();

    // Compares that ignore the compare field, with the field equal to the
    // old value, on each half and on the whole word
    for (int round = 0; round < 20; round++) begin
      for (int mode = 0; mode < 3; mode++) begin
        int          port;
        int          word;
        logic [3:0]  opcode;
        logic [63:0] old;
        logic [63:0] half;
        logic [63:0] operand;
        request      r;
        port = (round + mode) % PORTS;
        word = 6200 + 3 * round + mode;
        opcode = round % 5 == 4 ? OP_INC : 4'(OP_SMIN + round % 4);
        old = random.next();
        half = mode == 0 ? old : (mode == 1 ? {32'b0, old[31:0]} : {32'b0, old[63:32]});
        operand = (round / 5) % 2 ? half + 1 : half - 1;
        if (mode != 0)
          operand = {32'(random.next()), operand[31:0]};
        void'(send(port, OP_STORE, 1, word_address(word), old));
        r = send(port, opcode, mode == 0, word_address(word, mode == 2), operand);
        r.compare = mode == 0 ? old : {half[31:0], half[31:0]};
        void'(send(port, OP_LOAD, 1, word_address(word)));
      end
    end
    wait_drain();
  endtask

  // ---------------------------------------------------------------------------
  // Bank conflicts and requests that meet on one word
  // ---------------------------------------------------------------------------

  task automatic test_conflicts();
    int          words[$];
    int          hot;
    int          neighbour;
    longint      first_response;
    longint      last_response;
    real         rate;
    real         lowest_rate;
    request      served[PORTS][$];
    int          worst_gap;
    int          worst_others;

    lowest_rate = 8.0;
    worst_gap = 0;
    worst_others = 0;

    // Bank conflicts: ports on their own rows of one bank, in every bank. The
    // second pass leaves two ports out, which the pointer must then skip.
    for (int round = 0; round < 2 * GROUPS * 8; round++) begin
      int group;
      int bank;
      int absent;
      int contenders;
      group = round % GROUPS;
      bank = (round / GROUPS) % 8;
      absent = round < GROUPS * 8 ? -1 : (group + bank) % 4;
      contenders = absent < 0 ? PORTS : PORTS - 2;
      words = {};
      for (int p = 0; p < PORTS; p++)
        words.push_back(word_of(group, bank, 16 * (round % 16) + p + 1));
      init_words(words);
      for (int i = 0; i < 12; i++)
        for (int p = 0; p < PORTS; p++)
          if (p % 4 != absent)
            served[p].push_back(send(p, i % 4 == 3 ? OP_LOAD : random_atomic(), random.chance(50),
                                     word_address(words[p], random.below(2)), pick_value(0), random.next()));
      wait_drain();

      // Round-robin service: before a port's first response, and between two
      // of its responses, come at most as many others as there are other
      // ports on the bank
      first_response = 64'h7fff_ffff_ffff_ffff;
      for (int p = 0; p < PORTS; p++)
        if (served[p].size() > 0 && served[p][0].valid_cycle < first_response)
          first_response = served[p][0].valid_cycle;
      for (int p = 0; p < PORTS; p++) begin
        longint previous;
        previous = first_response - 1;
        for (int i = 0; i < served[p].size(); i++) begin
          int others;
          others = 0;
          for (int q = 0; q < PORTS; q++)
            for (int k = 0; k < served[q].size() && q != p; k++)
              if (served[q][k].valid_cycle > previous && served[q][k].valid_cycle < served[p][i].valid_cycle)
                others++;
          if (others > worst_others)
            worst_others = others;
          if (served[p][i].valid_cycle - previous > worst_gap)
            worst_gap = int'(served[p][i].valid_cycle - previous);
          if (others > contenders - 1 || served[p][i].valid_cycle - previous > SERVICE_GAP_LIMIT)
            log::fail($sformatf("port %0d waited %0d cycles and %0d grants to other ports for its bank: %s", p,
                                served[p][i].valid_cycle - previous, others, served[p][i].describe()));
          previous = served[p][i].valid_cycle;
        end
      end
      for (int p = 0; p < PORTS; p++)
        served[p] = {};
    end
    log::note($sformatf("ports on one bank: longest gap between a port's responses %0d cycles and %0d other responses",
                        worst_gap, worst_others));

    // Mixed operations of four ports on one word, with distinct operands
    for (int round = 0; round < 6; round++) begin
      int word;
      word = word_of(round % GROUPS, round, 200 + round);
      words = {word};
      init_words(words);
      for (int i = 0; i < 10; i++) begin
        for (int p = 0; p < 4; p++) begin
          logic [3:0]  opcode;
          logic [63:0] operand;
          int          port;
          port = (round + p) % PORTS;
          case (random.below(8))
            0:       opcode = OP_LOAD;
            1:       opcode = OP_XCHG;
            2:       opcode = OP_XOR;
            3:       opcode = OP_CAS;
            4:       opcode = OP_INC;
            default: opcode = OP_ADD;
          endcase
          operand = (random.next() << 8) | 64'(port * 16 + i + 1);
          if (opcode == OP_INC)
            operand = 64'hffff_ffff_ffff_0000;
          void'(send(port, opcode, 1, word_address(word), operand, random.chance(30) ? 64'b0 : random.next()));
        end
      end
      wait_drain();
      void'(send(round % PORTS, OP_LOAD, 1, word_address(word)));
      wait_drain();
    end

    // Two ports hot on one word, with a load of it and of a neighbour in its bank
    hot_wait_worst = 0;
    for (int group = 0; group < GROUPS; group++) begin
      int hot_ports[2];
      int probe_ports[2];
      hot = word_of(group, 2 * group + 1, 0);
      neighbour = word_of(group, 2 * group + 1, 1);
      hot_ports = '{(group + 1) % PORTS, (group + 2) % PORTS};
      probe_ports = '{(group + 4) % PORTS, (group + 6) % PORTS};
      words = {hot, neighbour};
      init_words(words);
      for (int i = 0; i < 120; i++) begin
        void'(send(hot_ports[0], OP_ADD, 1, word_address(hot), 64'(2 * i + 1)));
        void'(send(hot_ports[1], OP_ADD, 1, word_address(hot), 64'(i + 1) << 20));
      end
      hot_wait_ports[probe_ports[0]] = 1;
      hot_wait_ports[probe_ports[1]] = 1;
      wait_cycles(30);
      for (int i = 0; i < 8; i++) begin
        void'(send(probe_ports[0], OP_LOAD, random.chance(50), word_address(hot, random.below(2))));
        void'(send(probe_ports[1], i % 2 ? OP_LOAD : OP_ADD, 1, word_address(neighbour), 64'(i + 1)));
        wait_cycles(10);
      end
      wait_drain();
      hot_wait_ports[probe_ports[0]] = 0;
      hot_wait_ports[probe_ports[1]] = 0;
    end
    log::note($sformatf("longest wait behind the hot word %0d cycles, bound %0d", hot_wait_worst, HOT_WAIT_LIMIT));
    assert (hot_wait_worst <= HOT_WAIT_LIMIT)
    else log::fail($sformatf("a request waited %0d cycles behind a hot word, bound %0d", hot_wait_worst,
                             HOT_WAIT_LIMIT));

    // An atomic, some idle cycles, then a load of the same word, from one port and from two
    for (int gap = 0; gap < 4; gap++) begin
      for (int two = 0; two < 2; two++) begin
        int word;
        word = word_of(gap, two * 4 + 1, 100 + gap);
        words = {word};
        init_words(words);
        void'(send(2, random_atomic(), 1, word_address(word), random.next(), random.next()));
        wait_cycles(gap);
        void'(send(two ? 6 : 2, OP_LOAD, 1, word_address(word)));
        wait_drain();
      end
    end

    // Four ports running atomics on one word, in every bank
    for (int round = 0; round < 16; round++) begin
      int     hot_words[2];
      request stream[2][$];
      for (int k = 0; k < 2; k++) begin
        int bank;
        bank = 2 * round + k;
        hot_words[k] = word_of(bank % GROUPS, bank / GROUPS, 77);
      end
      words = {hot_words[0], hot_words[1]};
      init_words(words);
      for (int i = 0; i < 16; i++)
        for (int p = 0; p < PORTS; p++)
          stream[p / 4].push_back(send(p, OP_ADD, 1, word_address(hot_words[p / 4]), 64'(p + 1) << (6 * i % 58)));
      wait_drain();
      for (int k = 0; k < 2; k++) begin
        first_response = stream[k][0].valid_cycle;
        last_response = stream[k][0].valid_cycle;
        foreach (stream[k][i]) begin
          if (stream[k][i].valid_cycle < first_response)
            first_response = stream[k][i].valid_cycle;
          if (stream[k][i].valid_cycle > last_response)
            last_response = stream[k][i].valid_cycle;
        end
        rate = real'(stream[k].size() - 1) / real'(last_response - first_response);
        if (rate < lowest_rate)
          lowest_rate = rate;
        if (rate < 0.75)
          log::fail($sformatf("four ports on word 0x%04h completed %0.2f atomics per cycle, expected about one",
                              hot_words[k], rate));
      end
    end
    log::note($sformatf("four ports on one word: at least %0.2f atomics per cycle in every bank", lowest_rate));

    // Rows one bit apart in one bank: an add reaches the idle bank a cycle
    // ahead of an access to the other row, which meets the add's write-back
    // cycle and must wait. Eight pairs run at once in distinct banks, and the
    // shots cover every row bit, both orders and every bank index.
    begin
      int          base_row[GROUPS][8];
      int          spread_low;
      int          spread_high;
      request      first[PORTS];
      request      second[PORTS];

      words = {};
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < 8; b++) begin
          base_row[g][b] = random.below(256);
          words.push_back(word_of(g, b, base_row[g][b]));
          for (int k = 0; k < 8; k++)
            words.push_back(word_of(g, b, base_row[g][b] ^ (1 << k)));
        end
      end
      init_words(words);

      spread_low = 1000;
      spread_high = 0;
      for (int shot = 0; shot < 8 * 2 * 8; shot++) begin
        int row_bit;
        int order;
        int offset;
        int shift;
        row_bit = shot % 8;
        order = (shot / 8) % 2;
        offset = shot / 16;
        shift = 1 + shot % 7;

        for (int port = 0; port < PORTS; port++) begin
          for (int role = 0; role < 2; role++) begin
            int         pair;
            int         group;
            int         bank;
            int         rows[2];
            int         row;
            logic [3:0] opcode;
            logic       size;

            // The pair whose first port this is, then the pair whose second it is
            pair = role == 0 ? (port + PORTS - shift) % PORTS : port;
            group = (pair + shot) % GROUPS;
            bank = (offset + pair / GROUPS) % 8;
            rows[0] = base_row[group][bank] & ~(1 << row_bit);
            rows[1] = base_row[group][bank] | (1 << row_bit);
            row = rows[role ^ order];
            if (role == 0) begin
              first[pair] = send(port, OP_ADD, 1, byte_address(group, bank, row), random.next());
            end else begin
              case ((shot + pair) % 4)
                0:       opcode = OP_LOAD;
                1:       opcode = OP_STORE;
                default: opcode = random_atomic();
              endcase
              size = opcode == OP_STORE || (shot + pair) % 4 != 3;
              second[pair] = send(port, opcode, size, byte_address(group, bank, row, random.below(2)),
                                  pick_value(0), random.next());
            end
          end
        end
        wait_drain();

        // The second of each pair must have met the first at the bank
        for (int pair = 0; pair < PORTS; pair++) begin
          int spread;
          spread = int'(second[pair].valid_cycle - first[pair].valid_cycle);
          if (spread < spread_low)
            spread_low = spread;
          if (spread > spread_high)
            spread_high = spread;
          if (spread < 1 || spread > 3)
            log::fail($sformatf("pair in one bank answered %0d cycles apart, expected 1 to 3: %s and %s", spread,
                                first[pair].describe(), second[pair].describe()));
        end
      end

      // Stores of the second ports show only in the words
      foreach (words[i])
        void'(send(i % PORTS, OP_LOAD, 1, word_address(words[i])));
      wait_drain();
      log::note($sformatf("pairs on rows one bit apart: second answered %0d to %0d cycles after the first",
                          spread_low, spread_high));
    end

    // An add, then a load, an add and a 64-bit store from other ports in
    // back-to-back write-back cycles, and an add with a store in its
    // write-back cycle and a load behind them
    for (int round = 0; round < 8; round++) begin
      int word;
      int port;
      word = word_of(round % GROUPS, round, 150 + round);
      port = round % PORTS;
      words = {word};
      init_words(words);
      void'(send(port, OP_ADD, 1, word_address(word), random.next()));
      void'(send((port + 1) % PORTS, OP_LOAD, 1, word_address(word)));
      void'(send((port + 2) % PORTS, OP_ADD, 1, word_address(word), random.next()));
      void'(send((port + 3) % PORTS, OP_STORE, 1, word_address(word), random.next()));
      void'(send((port + 4) % PORTS, OP_LOAD, 1, word_address(word)));
      wait_drain();
      void'(send(port, OP_ADD, 1, word_address(word), random.next()));
      void'(send((port + 5) % PORTS, OP_STORE, 1, word_address(word), random.next()));
      void'(send((port + 6) % PORTS, OP_LOAD, 1, word_address(word)));
      wait_drain();
    end

    // A head held back by a hot word of its bank keeps the port's order
    for (int round = 0; round < 4; round++) begin
      int blocked_port;
      hot = word_of(round, 2 * round, 180);
      neighbour = word_of(round, 2 * round, 181);
      blocked_port = (round + 3) % PORTS;
      words = {hot, neighbour};
      init_words(words);
      for (int i = 0; i < 40; i++) begin
        void'(send((round + 1) % PORTS, OP_ADD, 1, word_address(hot), 64'(i + 1)));
        void'(send((round + 2) % PORTS, OP_ADD, 1, word_address(hot), 64'(i + 1) << 16));
      end
      wait_cycles(10);
      for (int i = 0; i < 4; i++) begin
        void'(send(blocked_port, OP_ADD, 1, word_address(neighbour), 64'(i + 1) << 8));
        void'(send(blocked_port, OP_LOAD, 1, word_address(neighbour)));
      end
      wait_drain();
    end
  endtask
  // ---------------------------------------------------------------------------
  // Ordered appends
  // ---------------------------------------------------------------------------

  // Checks that no ordered response came while the test holds the head back
  task automatic expect_no_release(int cycles, string what);
    int held;
    held = released_responses;
    wait_cycles(cycles);
    if (released_responses != held)
      log::fail($sformatf("%s: %0d waves released while the head was held", what,
                          released_responses - held));
  endtask

  task automatic test_ordered();
    logic [15:0] first_wave;
    logic [31:0] data;

    // Appends before the first record
    void'(append(0, 3, 16'h0005, 32'h11));
    void'(append(1, 4, 16'h9999, 32'h22));
    void'(append(2, 5, 16'h0000, 32'h33, 1));
    wait_drain();
    ring_read(REG_ERROR, data);
    ring_read(REG_HEAD, data);
    ring_read(REG_TAIL, data);
    ring_write(REG_ERROR, 32'h1 << ERR_NO_HEAD);
    ring_read(REG_ERROR, data);

    // Thirteen and more appends on one port, the head wave's last
    first_wave = 16'(random.next());
    dispatch_ahead(first_wave, 20);
    for (int i = 1; i < 16; i++)
      void'(append(0, i % 3 == 0 ? 5 : 0, first_wave + 16'(i), i % 4 == 0 ? 32'b0 : 32'(random.next())));
    wait_sent();
    expect_no_release(60, "appends waiting for the head wave");
    void'(append(0, 0, first_wave, 32'h100));
    wait_drain();

    // Zero increments and a 64-bit append, which must still let the ring advance
    void'(append(3, 0, first_wave + 16'd18, 32'h0));
    void'(append(4, 0, first_wave + 16'd19, 32'h7));
    void'(append(2, 0, first_wave + 16'd17, 32'h1234, 1));
    wait_sent();
    expect_no_release(30, "appends behind wave 16");
    void'(append(1, 0, first_wave + 16'd16, 32'h0));
    wait_drain();
    ring_read(REG_COUNTER + 7'd0, data);
    ring_read(REG_COUNTER + 7'd5, data);
    ring_read(REG_ERROR, data);

    // A duplicate, two IDs out of the window and one before its record
    for (int i = 20; i < 30; i++)
      dispatch(first_wave + 16'(i));
    void'(append(5, 9, first_wave + 16'd21, 32'h21));
    wait_sent();
    wait_cycles(30);
    void'(append(6, 9, first_wave + 16'd21, 32'h77));
    void'(append(7, 9, first_wave + 16'd20 + 16'd128, 32'h78));
    void'(append(7, 9, first_wave + 16'd19, 32'h79));
    void'(append(4, 10, first_wave + 16'd35, 32'h35));
    wait_sent();
    expect_no_release(40, "appends behind wave 20");
    ring_read(REG_ERROR, data);
    ring_read(REG_HEAD, data);
    ring_read(REG_TAIL, data);
    void'(append(5, 9, first_wave + 16'd20, 32'h20));
    for (int i = 22; i < 30; i++)
      void'(append(i % PORTS, 9 + i % 2, first_wave + 16'(i), 32'(i)));
    wait_cycles(40);
    for (int i = 30; i < 36; i++)
      dispatch(first_wave + 16'(i));
    for (int i = 30; i < 35; i++)
      void'(append((i + 3) % PORTS, 10, first_wave + 16'(i), 32'(random.next())));
    wait_drain();

    // A record that differs from its wave's ID
    dispatch(first_wave + 16'd36 + 16'd5);
    dispatch(first_wave + 16'd37);
    wait_sent();
    void'(append(2, 11, first_wave + 16'd36, 32'h36));
    void'(append(3, 11, first_wave + 16'd37, 32'h37));
    wait_drain();

    for (int c = 0; c < 12; c++)
      ring_read(REG_COUNTER + 7'(c), data);
    ring_read(REG_ERROR, data);
    ring_write(REG_ERROR, 32'h1f);
    ring_read(REG_ERROR, data);
    ring_read(REG_HEAD, data);
    ring_read(REG_TAIL, data);

    // After a core reset, appends ahead of the first record are refused
    core_reset(4);
    wait_running();
    first_wave = 16'(random.next());
    void'(append(0, 2, first_wave + 16'd5, 32'h1));
    void'(append(1, 2, first_wave, 32'h2, 1));
    wait_drain();
    ring_read(REG_ERROR, data);
    ring_read(REG_HEAD, data);
    dispatch_ahead(first_wave, 8);
    ring_read(REG_HEAD, data);

    // Appends H+2, H+1 and H on a port that takes no responses
    ready_low[2] = 1;
    void'(append(2, 1, first_wave + 16'd2, 32'h12));
    void'(append(2, 1, first_wave + 16'd1, 32'h11));
    void'(append(2, 1, first_wave, 32'h10));
    wait_sent();
    wait_cycles(60);
    ready_low[2] = 0;
    wait_drain();

    // A port holding two ordered responses sends an append out of the
    // window, then the head wave's own
    ready_low[3] = 1;
    void'(append(3, 1, first_wave + 16'd3, 32'h13));
    void'(append(3, 1, first_wave + 16'd4, 32'h14));
    wait_sent();
    wait_cycles(30);
    void'(append(3, 1, first_wave + 16'd300, 32'h15));
    void'(append(3, 1, first_wave + 16'd5, 32'h16));
    wait_sent();
    wait_cycles(40);
    ready_low[3] = 0;
    wait_drain();
    for (int i = 6; i < 8; i++)
      void'(append(i % PORTS, 1, first_wave + 16'(i), 32'(i)));
    wait_drain();
    ring_read(REG_COUNTER + 7'd1, data);
    ring_read(REG_COUNTER + 7'd2, data);
    ring_read(REG_ERROR, data);
    ring_read(REG_HEAD, data);
  endtask

  // ---------------------------------------------------------------------------
  // Full ring across the wrap of the wave ID
  // ---------------------------------------------------------------------------

  task automatic test_full_ring();
    logic [15:0] first_wave;
    logic [15:0] waves[$];
    logic [31:0] data;

    first_wave = 16'hff80 + 16'(random.below(32));
    for (int i = 0; i <= RING_SLOTS; i++)
      dispatch(first_wave + 16'(i));
    wait_cycles(RING_SLOTS + 40);
    if (!disp_current_valid || disp_current != first_wave + 16'(RING_SLOTS))
      log::fail("the record of wave 129 was taken while 128 waves were outstanding");

    // With the ring full, the wave 128 ahead of the head is out of the window
    void'(append(PORTS - 1, 3, first_wave + 16'(RING_SLOTS), 32'h5));
    wait_cycles(60);
    if (model.ordering.immediate.size() > 0)
      log::fail("no WINDOW response to the append 128 ahead of a full ring");

    // Each port's appends in reverse order, so the head wave comes last on its port
    for (int p = 0; p < PORTS; p++)
      for (int i = RING_SLOTS - PORTS + p; i >= 0; i -= PORTS)
        void'(append(p, i % 4, first_wave + 16'(i), 32'(random.next()) & 32'h00ff_ffff));
    wait_drain();
    ring_read(REG_HEAD, data);
    ring_read(REG_TAIL, data);

    // A second ring in random arrival order, records alongside
    for (int i = 1; i < RING_SLOTS; i++)
      dispatch(first_wave + 16'(RING_SLOTS + i));
    waves = {};
    for (int i = 0; i < RING_SLOTS; i++)
      waves.push_back(first_wave + 16'(RING_SLOTS + i));
    for (int i = waves.size() - 1; i > 0; i--) begin
      int          j;
      logic [15:0] swap;
      j = random.below(i + 1);
      swap = waves[i];
      waves[i] = waves[j];
      waves[j] = swap;
    end
    foreach (waves[i])
      void'(append(random.below(PORTS), random.below(4), waves[i], random.chance(20) ? 32'b0 : 32'(random.next())));
    wait_drain();
    for (int c = 0; c < 4; c++)
      ring_read(REG_COUNTER + 7'(c), data);
    ring_read(REG_HEAD, data);
    ring_read(REG_TAIL, data);
  endtask

  // ---------------------------------------------------------------------------
  // Burst into the far bank group while its bank is busy
  // ---------------------------------------------------------------------------

  task automatic test_group3_burst();
    int words[$];
    int hot;

    hot = word_of(3, 0, 0);
    words = {hot};
    for (int i = 1; i <= 48; i++)
      words.push_back(word_of(3, i % 2 ? 0 : random.below(8), i));
    init_words(words);

    // Three ports keep the bank busy
    for (int i = 0; i < 60; i++)
      for (int p = 1; p <= 3; p++)
        void'(send(p, OP_ADD, 1, word_address(hot), 64'(p) << (i % 60)));
    wait_cycles(12);

    // Bursts from other ports into the same group, back to back
    for (int i = 1; i <= 48; i++) begin
      void'(send(0, i % 5 == 0 ? OP_LOAD : random_atomic(), random.chance(50),
                 word_address(words[i], random.below(2)), pick_value(0), random.next()));
      void'(send(4 + i % 4, i % 3 == 0 ? OP_LOAD : random_atomic(), random.chance(50),
                 word_address(words[48 - i + 1], random.below(2)), pick_value(0), random.next()));
    end
    wait_drain();

    // Every port bursts into one bank of group 3 at once
    words = {};
    for (int p = 0; p < PORTS; p++)
      words.push_back(word_of(3, 6, 100 + p));
    init_words(words);
    for (int i = 0; i < 20; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, random_atomic(), 1, word_address(words[(p + i) % PORTS]), pick_value(0), random.next()));
    wait_drain();
  endtask
  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  task automatic test_register_ring();
    logic [31:0] data;
    logic [15:0] wave;
    ring_packet  packet;
    ring_packet  second;
    ring_packet  third;
    logic [6:0]  unlisted[6];

    // The packet at the first edge after power-up may find the handshake
    // still settling, and the one behind it must be served
    ring_wait(powerup_packet);
    log::note($sformatf("packet at the first rr_clk edge after power-up: status 0x%02h", powerup_packet.status));

    // Reset values, read against the table directly
    ring_expect(REG_CONTROL, 32'h3, "CONTROL after reset");
    ring_expect(REG_ERROR, 32'h0, "ERROR after reset");
    ring_expect(REG_HEAD, 32'h0, "HEAD after reset");
    ring_expect(REG_TAIL, 32'h0, "TAIL after reset");
    ring_expect(REG_REQUESTS + 7'd5, 32'h0, "REQUESTS5 after reset");
    ring_expect(REG_COUNTER + 7'd17, 32'h0, "COUNTER17 after reset");

    // Packets for other nodes, of every length, pass unchanged
    for (int length = 1; length <= 14; length++)
      foreign_packet(length);
    ring_idle();

    // Foreign packets past the last byte position, which must not wrap to byte 0
    long_packet(16);
    long_packet(17);
    long_packet(40);
    ring_idle();

    // Indexes that hold nothing
    unlisted = '{7'h04, 7'h07, 7'h10, 7'h1f, 7'h40, 7'h7f};
    foreach (unlisted[i]) begin
      ring_write(unlisted[i], 32'hffff_ffff);
      ring_expect(unlisted[i], 32'h0, "unlisted register");
    end

    // Control bits, read-only registers
    ring_write(REG_CONTROL, 32'h0);
    ring_expect(REG_CONTROL, 32'h0, "CONTROL written 0");
    ring_write(REG_CONTROL, 32'hffff_fffd);
    ring_expect(REG_CONTROL, 32'h1, "CONTROL written 0xfffffffd");
    ring_write(REG_CONTROL, 32'h3);
    ring_write(REG_HEAD, 32'h8000_1234);
    ring_write(REG_TAIL, 32'h0000_4321);
    ring_expect(REG_HEAD, 32'h0, "HEAD after a write");
    ring_expect(REG_TAIL, 32'h0, "TAIL after a write");

    // Request counters: written, counted, wrapped, held by COUNT_EN
    for (int p = 0; p < PORTS; p++)
      ring_write(REG_REQUESTS + 7'(p), 32'(p) << 28 | 32'(random.next()) & 32'h0fff_fff0);
    ring_write(REG_REQUESTS + 7'd3, 32'hffff_fffe);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < p + 3; i++)
        void'(send(p, OP_STORE, 1, word_address(random.below(8192)), random.next()));
    wait_drain();
    for (int p = 0; p < PORTS; p++)
      ring_read(REG_REQUESTS + 7'(p), data);
    ring_expect(REG_REQUESTS + 7'd3, 32'h4, "REQUESTS3 after wrapping");
    ring_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 5; i++)
      void'(send(6, OP_STORE, 1, word_address(random.below(8192)), random.next()));
    wait_drain();
    ring_read(REG_REQUESTS + 7'd6, data);
    ring_write(REG_CONTROL, 32'h3);

    // A counter written and read while its port is busy
    for (int i = 0; i < 80; i++)
      void'(send(2, OP_STORE, 1, word_address(random.below(8192)), random.next()));
    wait_cycles(10);
    ring_write(REG_REQUESTS + 7'd2, 32'h2000_0000);
    ring_read(REG_REQUESTS + 7'd2, data);
    wait_drain();
    ring_read(REG_REQUESTS + 7'd2, data);

    // Counters written and read back
    for (int c = 0; c < COUNTERS; c++)
      ring_write(REG_COUNTER + 7'(c), {8'(c), 24'(random.next())});
    for (int c = 0; c < COUNTERS; c += 2)
      ring_read(REG_COUNTER + 7'(c + (c / 2) % 2), data);

    // Appends count on from the written values
    wave = 16'(random.next());
    dispatch_ahead(wave, 12);
    for (int i = 0; i < 12; i++)
      void'(append(i % PORTS, i % 3 + 20, wave + 16'(i), 32'(random.next())));
    wait_drain();
    for (int c = 20; c < 23; c++)
      ring_read(REG_COUNTER + 7'(c), data);
    wave = wave + 16'd12;

    // RELEASE_EN at 0 holds every wave, then releases them in order
    ring_write(REG_CONTROL, 32'h2);
    for (int i = 0; i < 10; i++)
      dispatch(wave + 16'(i));
    for (int i = 9; i >= 0; i--)
      void'(append(i % PORTS, 24, wave + 16'(i), 32'(i + 1)));
    wait_sent();
    expect_no_release(150, "RELEASE_EN at 0");
    ring_read(REG_HEAD, data);
    ring_write(REG_CONTROL, 32'h3);
    wait_drain();
    ring_read(REG_COUNTER + 7'd24, data);
    wave = wave + 16'd10;

    // A ring write meets a run of releases on its counter
    ring_write(REG_CONTROL, 32'h2);
    for (int i = 0; i < 100; i++)
      dispatch(wave + 16'(i));
    for (int i = 0; i < 100; i++)
      void'(append(i % PORTS, 7, wave + 16'(i), 32'(i + 1) << 4));
    wait_sent();
    wait_cycles(30);
    packet = ring_post(1, REG_CONTROL, 32'h3);
    second = ring_post(1, REG_COUNTER + 7'd7, 32'habc0_0000);
    ring_wait(second);
    wait_drain();
    ring_read(REG_COUNTER + 7'd7, data);
    wave = wave + 16'd100;

    // Errors: one cleared alone, and a clear that meets a stream of new errors
    for (int i = 0; i < 2; i++)
      dispatch(wave + 16'(i));
    void'(append(1, 3, wave + 16'd1, 32'h5));
    wait_sent();
    wait_cycles(30);
    void'(append(2, 3, wave + 16'd1, 32'h6));
    void'(append(2, 3, wave + 16'd300, 32'h7));
    wait_drain_immediate();
    ring_read(REG_ERROR, data);
    ring_write(REG_ERROR, 32'h1 << ERR_WINDOW);
    ring_read(REG_ERROR, data);
    for (int i = 0; i < 200; i++)
      void'(append(3 + i % 2, 3, wave + 16'd1, 32'(i)));
    wait_cycles(20);
    ring_write(REG_ERROR, 32'h1 << ERR_DUPLICATE);
    wait_drain_immediate();
    wait_cycles(30);
    ring_read(REG_ERROR, data);
    ring_write(REG_ERROR, 32'h1 << ERR_DUPLICATE);
    ring_expect(REG_ERROR, 32'h0, "ERROR after clearing every flag");
    void'(append(0, 3, wave, 32'h9));
    wait_drain();
    wave = wave + 16'd2;

    // Short packets for this node do nothing
    ring_write(REG_COUNTER + 7'd28, 32'h2828_2828);
    packet = new();
    packet.node = 1;
    packet.write = 1;
    packet.bytes = {NODE, 8'h80 | 8'(REG_COUNTER + 7'd28), 8'h11, 8'h22, 8'h33};
    ring_queue.push_back(packet);
    packet = new();
    packet.node = 1;
    packet.bytes = {NODE};
    ring_queue.push_back(packet);
    ring_idle();
    ring_expect(REG_COUNTER + 7'd28, 32'h2828_2828, "COUNTER28 after a short write packet");

    // With the core clock stopped: a read is LATE, and the packets behind it are BUSY
    ring_write(REG_COUNTER + 7'd30, 32'h3030_3030);
    ring_write(REG_COUNTER + 7'd29, 32'h2929_2929);
    @(negedge clk);
    core_hold = 1;
    packet = ring_post(0, REG_CONTROL, 32'b0, STATUS_LATE);
    second = ring_post(0, REG_COUNTER + 7'd29, 32'b0, STATUS_BUSY);
    third = ring_post(1, REG_COUNTER + 7'd30, 32'h5555_5555, STATUS_BUSY);
    ring_wait(third);
    core_hold = 0;
    repeat (8) @(posedge rr_clk);
    ring_expect(REG_COUNTER + 7'd30, 32'h3030_3030, "COUNTER30 after a BUSY write");
    ring_read(REG_CONTROL, data);

    // A LATE write may still take effect
    @(negedge clk);
    core_hold = 1;
    packet = ring_post(1, REG_COUNTER + 7'd29, 32'h9292_9292, STATUS_LATE);
    ring_wait(packet);
    repeat (3) @(posedge rr_clk);
    core_hold = 0;
    repeat (8) @(posedge rr_clk);
    packet = ring_post(0, REG_COUNTER + 7'd29);
    packet.judge = 0;
    ring_wait(packet);
    if (packet.status !== STATUS_DONE || !(packet.read_data inside {32'h2929_2929, 32'h9292_9292}))
      log::fail($sformatf("COUNTER29 after a LATE write: status 0x%02h value 0x%08h", packet.status,
                          packet.read_data));
    ring_write(REG_COUNTER + 7'd29, 32'h0);
    ring_read(REG_COUNTER + 7'd29, data);
  endtask

  // Waits until only appends that sit in the pending store are unanswered
  task automatic wait_drain_immediate(int limit = 4000);
    int waited;
    waited = 0;
    while (!ports_empty() || model.ordering.immediate.size() > 0 || model.open_requests() > model.ordering.unanswered()) begin
      @(sampled);
      if (++waited > limit) begin
        log::fail("error responses missing");
        return;
      end
    end
  endtask
  // ---------------------------------------------------------------------------
  // Response backpressure
  // ---------------------------------------------------------------------------

  // A target is on row 102 of the bank, a blocker is an atomic on row 100 or 101
  function automatic void merge_send(int port, int group, int bank, int row, bit blocker);
    void'(send(port, (blocker || random.chance(70)) ? random_atomic() : OP_LOAD, random.chance(50),
               word_address(word_of(group, bank, row), random.below(2)), pick_value(0), random.next()));
  endfunction

  // Responses of all five sources meet at one port in one cycle. An atomic
  // on another word holds the bank for its write-back cycle, so blockers
  // from the port and from two feeder ports hold back the targets of the
  // early groups until they line up with the late ones, and the wave's
  // record releases the append into the same cycle. A burst brings nine
  // responses to a buffer of ten entries, so ten bursts place the meeting
  // at every offset. Every second burst holds rsp_ready low, so that the
  // buffer fills behind the meeting.
  task automatic merge_bursts(int port, ref logic [15:0] wave);
    int first_feeder;
    int second_feeder;

    first_feeder = (port + 3) % PORTS;
    second_feeder = (port + 4) % PORTS;
    for (int burst = 0; burst < 10; burst++) begin
      void'(send(port, OP_LOAD, 1, word_address(word_of(0, port, 102))));
      void'(append(port, port, wave, 32'(random.next())));
      wait_sent();
      wait_cycles(ARRIVAL_CYCLES);
      ready_low[port] = burst % 2;

      merge_send(port, 3, port, 100, 1);
      merge_send(second_feeder, 3, port, 101, 1);
      wait_cycles(1);
      merge_send(port, 3, port, 102, 0);
      merge_send(first_feeder, 3, port, 100, 1);
      wait_cycles(1);
      merge_send(second_feeder, 0, port, 101, 1);
      wait_cycles(1);
      merge_send(port, 0, port, 101, 1);
      wait_cycles(1);
      merge_send(port, 0, port, 102, 0);
      wait_cycles(1);
      merge_send(port, 1, port, 101, 1);
      merge_send(second_feeder, 0, port, 101, 1);
      wait_cycles(1);
      merge_send(port, 1, port, 102, 0);
      merge_send(first_feeder, 3, port, 100, 1);
      wait_cycles(1);
      merge_send(port, 2, port, 102, 0);
      wait_cycles(2);
      dispatch(wave);
      wave = wave + 16'd1;
      wait_cycles(20);
      ready_low[port] = 0;

      // A burst drains within a few tens of cycles, and a short limit ends
      // a run that has lost a response before the watchdog does
      wait_drain(400);
    end
  endtask

  task automatic test_backpressure();
    int          words[$];
    int          answered_before;
    int          port_answers;
    logic [15:0] wave;
    logic [31:0] data;

    for (int i = 0; i < 64; i++)
      words.push_back(random.below(8192));
    init_words(words);

    // Ports 0 to 3 stop taking responses while ports 4 to 7 run on the same words
    for (int p = 0; p < 4; p++)
      ready_low[p] = 1;
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, i % 6 == 0 ? OP_LOAD : random_atomic(), random.chance(50),
                   word_address(words[random.below(p < 4 ? 32 : 64)], random.below(2)),
                   pick_value(0), random.next()));
    answered_before = answered_total;
    wait_cycles(300);
    if (answered_total - answered_before < 4 * 40 * 9 / 10)
      log::fail($sformatf("ports 4 to 7 answered only %0d requests while ports 0 to 3 were held",
                          answered_total - answered_before));
    for (int p = 0; p < 4; p++) begin
      ready_low[p] = 0;
      ready_percent[p] = 25;
    end
    wait_drain();

    // Random backpressure everywhere, with random gaps in the requests
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 20 + 10 * p;
      idle_percent[p] = 10 * (PORTS - p);
    end
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, i % 5 == 0 ? OP_LOAD : random_atomic(), random.chance(50),
                   word_address(words[random.below(16)], random.below(2)), pick_value(0), random.next()));
    wait_drain();
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 100;
      idle_percent[p] = 0;
    end

    // Every port holds a full response buffer, memory and ordered entries alike
    wave = 16'(random.next());
    dispatch_ahead(wave, 2 * 2 * PORTS + 12);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++)
        ready_low[p] = 1;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 9 + round; i++)
          void'(send(p, random.chance(30) ? OP_LOAD : random_atomic(), random.chance(50),
                     word_address(words[random.below(64)], random.below(2)), pick_value(0), random.next()));
        void'(append(p, 2, wave + 16'(p), 32'(p + 1)));
        void'(append(p, 2, wave + 16'(p + PORTS), 32'(p + 1) << 8));
      end
      wait_cycles(100);
      for (int p = 0; p < PORTS; p++)
        ready_low[p] = 0;
      wait_drain();
      wave = wave + 16'(2 * PORTS);
    end

    // Buffers held at every fill level, so that their pointers wrap at every offset
    for (int round = 0; round < 10; round++) begin
      for (int p = 0; p < PORTS; p++)
        ready_low[p] = 1;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i <= (3 * round + p) % 10; i++)
          void'(send(p, random.chance(30) ? OP_LOAD : random_atomic(), random.chance(50),
                     word_address(words[random.below(64)], random.below(2)), pick_value(0), random.next()));
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++)
        ready_low[p] = 0;
      wait_drain();
    end

    // Port 0 holds its ordered responses: its two entries fill and later waves wait
    ready_low[0] = 1;
    for (int i = 0; i < 4; i++)
      void'(append(0, 1, wave + 16'(i), 32'(i + 1) << 8));
    for (int i = 4; i < 12; i++)
      void'(append(1 + i % 3, 1, wave + 16'(i), 32'(i + 1)));
    wait_sent();
    port_answers = released_responses;
    wait_cycles(80);
    if (released_responses != port_answers)
      log::fail($sformatf("%0d ordered responses passed a release that waits for its port's entry",
                          released_responses - port_answers));
    ready_low[0] = 0;
    wait_drain();
    ring_read(REG_COUNTER + 7'd1, data);

    // Bursts that meet at each port in turn
    wave = wave + 16'd12;
    words = {};
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++)
        for (int row = 100; row < 103; row++)
          words.push_back(word_of(g, p, row));
    init_words(words);
    for (int p = 0; p < PORTS; p++)
      merge_bursts(p, wave);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone, in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    int          kept[$];
    int          busy[$];
    logic [15:0] wave;
    logic [31:0] data;
    ring_packet  packet;
    ring_packet  write_packet;
    request      first;

    // Kept words see no traffic, and busy words cover every bank
    for (int bank = 0; bank < 32; bank++) begin
      kept.push_back(word_of(bank % GROUPS, bank / GROUPS, 10));
      for (int row = 0; row < 3; row++)
        busy.push_back(word_of(bank % GROUPS, bank / GROUPS, 60 + row));
    end
    init_words(kept);
    init_words(busy);
    wave = 16'(random.next());

    // The second reset lands while every response buffer is full
    for (int round = 0; round < 2; round++) begin
      ring_write(REG_COUNTER + 7'd2, 32'h2222_0000);
      ring_write(REG_REQUESTS + 7'd1, 32'h1111_0000);
      ring_write(REG_CONTROL, 32'h1);

      // Traffic of every kind, then the reset lands in the middle of it
      dispatch_ahead(wave, 40);
      for (int i = 0; i < 40; i++)
        void'(append(i % PORTS, i % 4, wave + 16'(i ^ 1), 32'(i)));
      wave = wave + 16'd40;
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < PORTS; p++)
          void'(send(p, i % 4 == 0 ? OP_LOAD : random_atomic(), random.chance(50),
                     word_address(busy[random.below(busy.size())], random.below(2)), pick_value(0), random.next()));
      for (int i = 0; i < 3; i++)
        foreign_packet(5 + i);
      for (int p = 0; p < PORTS; p++) begin
        ready_percent[p] = 70;
        ready_low[p] = round == 1;
      end
      wait_cycles(round == 0 ? 45 : 80);

      want_rst_n = 0;
      repeat (3) @(posedge rr_clk);
      packet = ring_post(0, REG_CONTROL);
      write_packet = ring_post(1, REG_COUNTER + 7'd2, 32'h5a5a_5a5a);
      foreign_packet(9);
      ring_wait(write_packet);
      repeat (3) @(posedge rr_clk);
      if (packet.status !== STATUS_RESET || write_packet.status !== STATUS_RESET)
        log::fail($sformatf("ring accesses during core reset gave status 0x%02h and 0x%02h, expected RESET",
                            packet.status, write_packet.status));

      // A request and a record wait at the ports for the first ready cycle
      for (int p = 0; p < PORTS; p++) begin
        ready_percent[p] = 100;
        ready_low[p] = 0;
      end
      first = send(3 + round, OP_LOAD, 1, word_address(kept[round]));
      void'(send(5 - round, OP_ADD, 1, word_address(kept[2 + round]), 64'h55));
      dispatch(wave);
      @(sampled);
      want_rst_n = 1;
      wait_running();
      wait_drain();
      if (first.accept_cycle < 0)
        log::fail("the request held through the reset was not accepted");
      else if (first.accept_cycle - (cycle - high_edges) > 4)
        log::fail($sformatf("the request held through the reset was accepted %0d cycles after rst_n rose",
                            first.accept_cycle - (cycle - high_edges)));

      // Registers are back at their reset values, memory kept its contents
      ring_expect(REG_CONTROL, 32'h3, "CONTROL after core reset");
      ring_expect(REG_COUNTER + 7'd2, 32'h0, "COUNTER2 after core reset");
      ring_expect(REG_REQUESTS + 7'd1, 32'h0, "REQUESTS1 after core reset");
      ring_read(REG_HEAD, data);
      foreach (kept[i])
        void'(send(i % PORTS, OP_LOAD, 1, word_address(kept[i])));
      foreach (busy[i])
        void'(send((i + 1) % PORTS, OP_LOAD, 1, word_address(busy[i])));
      wait_drain();

      // Ordered appends start again from the new head
      for (int i = 1; i < 8; i++)
        dispatch(wave + 16'(i));
      for (int i = 0; i < 8; i++)
        void'(append(7 - i, 0, wave + 16'(7 - i), 32'(i + 1)));
      wait_drain();
      ring_read(REG_COUNTER + 7'd0, data);
      ring_read(REG_TAIL, data);
      wave = wave + 16'd8;
    end

    // Short resets at random moments of heavy traffic over every bank
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 30; i++)
        for (int p = 0; p < PORTS; p++)
          void'(send(p, i % 5 == 0 ? OP_LOAD : random_atomic(), random.chance(50),
                     word_address(busy[random.below(busy.size())], random.below(2)), pick_value(0), random.next()));
      wait_cycles(12 + random.below(20));
      core_reset(4);
      wait_running();
      for (int i = 0; i < 4; i++)
        void'(send(random.below(PORTS), OP_LOAD, 1, word_address(kept[random.below(kept.size())])));
      wait_drain();
    end
    foreach (busy[i])
      void'(send(i % PORTS, OP_LOAD, 1, word_address(busy[i])));
    wait_drain();

    // A ring write of 100 while rst_n pulses, at every offset from its
    // launch: the counter holds 100 afterwards only if the write was DONE
    for (int offset = 0; offset < 12; offset++) begin
      ring_packet  check;
      ring_idle();
      packet = ring_post(1, REG_COUNTER + 7'd4, 32'd100, STATUS_DONE | STATUS_RESET);
      while (!packet.launched)
        @(posedge rr_clk);
      wait_cycles(offset);
      core_reset(2 + offset % 3);
      ring_wait(packet);
      wait_running();
      repeat (8) @(posedge rr_clk);
      check = ring_post(0, REG_COUNTER + 7'd4);
      check.judge = 0;
      ring_wait(check);
      if (check.status !== STATUS_DONE ||
          !(check.read_data === 32'd0 || (check.read_data === 32'd100 && packet.status === STATUS_DONE)))
        log::fail($sformatf("COUNTER4 after a write with status 0x%02h and a core reset %0d cycles after its launch: status 0x%02h value 0x%08h",
                            packet.status, offset, check.status, check.read_data));
      ring_write(REG_COUNTER + 7'd4, 32'd0);
    end

    // A core reset while an access is crossing ends it with RESET, and the
    // core side does not take it up after the reset. The core clock stops
    // before the launch and starts again with the reset, to hold the access
    // open until then.
    for (int write = 0; write < 2; write++) begin
      ring_idle();
      @(negedge clk);
      core_hold = 1;
      packet = ring_post(1'(write), REG_COUNTER + 7'd3, 32'h3333_3333, STATUS_RESET);
      while (!packet.launched)
        @(posedge rr_clk);
      want_rst_n = 0;
      rst_n = 1'b0;
      drop_traffic();
      reset_fall.push_back($realtime);
      core_hold = 0;
      ring_wait(packet);
      wait_cycles(6);
      want_rst_n = 1;
      wait_running();
      repeat (8) @(posedge rr_clk);
      ring_expect(REG_COUNTER + 7'd3, 32'h0, "COUNTER3 after an access ended by core reset");
    end

    // Ring accesses next to a short core reset, at the rated ring clock, at
    // half the core clock's rate, and at 8.358 ns, a ring clock that is no
    // multiple of the core clock, so that its edges take many phases to clk
    reset_crossing_sweep(RING_PERIOD);
    reset_crossing_sweep(2.0 * core_period);
    reset_crossing_sweep(8.358);
  endtask

  // ---------------------------------------------------------------------------
  // Ring accesses next to a short core reset
  // ---------------------------------------------------------------------------

  // Plans a core reset whose rst_n falls lead cycles after the next sample
  // point, and gives the times at which rst_n falls and rises
  task automatic plan_reset(int lead, int low_cycles, output realtime fall, output realtime rise);
    @(sampled);
    fall = $realtime + (lead + 0.5) * core_period;
    rise = fall + low_cycles * core_period;
    fork
      begin
        wait_cycles(lead);
        core_reset(low_cycles);
      end
    join_none
  endtask

  // The launch byte of the packet is received at the rr_clk edge at target.
  // One low phase of rr_clk before byte 0 is stretched to place that edge.
  task automatic ring_launch_at(ring_packet packet, realtime target);
    int      edges;
    realtime stretch;
    edges = packet.write ? 6 : 2;
    while (ring_queue.size() > 0 || have_packet(ring_current))
      @(posedge rr_clk);
    if (target < ring_last_launch + 9 * ring_period)
      log::fail($sformatf("bench: launch planned at %0.3f ns, less than nine rr_clk cycles after the one at %0.3f ns",
                          target, ring_last_launch));
    do
      @(posedge rr_clk);
    while (target - $realtime >= (edges + 1) * ring_period - 0.0005);
    stretch = target - $realtime - edges * ring_period;
    if (stretch < -0.0005)
      log::fail($sformatf("bench: launch at %0.3f ns planned too late to place", target));
    ring_stretch = stretch > 0.0 ? stretch : 0.0;
    ring_queue.push_back(packet);
  endtask

  // Cycles of lead for a planned reset, enough to place a packet around it
  function automatic int reset_lead();
    return int'($ceil(10.0 * ring_period / core_period));
  endfunction

  // The launch and the reset took place at the times planned
  function automatic void check_plan(ring_packet packet, realtime target, realtime fall, realtime rise);
    realtime seen_fall;
    realtime seen_rise;
    seen_fall = reset_fall.size() > 0 ? reset_fall[$] : -1.0;
    seen_rise = reset_rise.size() > 0 ? reset_rise[$] : -1.0;
    if (!packet.launched || packet.launch_time < target - 0.001 || packet.launch_time > target + 0.001)
      log::fail($sformatf("bench: %s launched at %0.3f ns, planned at %0.3f ns", packet.describe(),
                          packet.launch_time, target));
    if (seen_fall < fall - 0.001 || seen_fall > fall + 0.001 || seen_rise < rise - 0.001 || seen_rise > rise + 0.001)
      log::fail($sformatf("bench: rst_n fell at %0.3f ns and rose at %0.3f ns, planned %0.3f ns and %0.3f ns",
                          seen_fall, seen_rise, fall, rise));
  endfunction

  // Reads a register at the first launch that the crossing must serve: eight
  // rr_clk cycles after rst_n rises and nine after the last launch. After a
  // read the packet's own length puts it later.
  task automatic read_after_crossing(logic [6:0] index, realtime rise, output ring_packet packet);
    realtime target;
    target = rise + 8 * ring_period + launch_skew;
    if (target < ring_last_launch + 9 * ring_period)
      target = ring_last_launch + 9 * ring_period;
    while (target < $realtime + 3 * ring_period)
      target += ring_period;
    packet = new();
    packet.node_access(NODE, 0, index, 32'b0);
    packet.judge = 0;
    ring_launch_at(packet, target);
    ring_wait(packet);
  endtask

  // A write launched offset after rst_n rises is performed exactly when its status is DONE
  task automatic write_after_reset(logic [6:0] index, logic [31:0] data, logic [31:0] reset_value,
                                   realtime offset, ref int done_count);
    ring_packet packet;
    ring_packet check;
    realtime    fall;
    realtime    rise;
    realtime    target;
    logic [31:0] expected;

    ring_idle();
    plan_reset(reset_lead(), 3, fall, rise);
    target = rise + offset;
    packet = new();
    packet.node_access(NODE, 1, index, data);
    packet.allowed = offset >= 8 * ring_period ? STATUS_DONE : STATUS_DONE | STATUS_RESET | STATUS_BUSY;
    ring_launch_at(packet, target);
    ring_wait(packet);
    check_plan(packet, target, fall, rise);
    if (packet.status === STATUS_DONE)
      done_count++;

    read_after_crossing(index, rise, check);
    expected = packet.status === STATUS_DONE ? data : reset_value;
    if (check.status !== STATUS_DONE || check.read_data !== expected)
      log::fail($sformatf("%s launched %0.3f rr_clk cycles after rst_n rose (rr_clk %0.2f ns): status 0x%02h, then read status 0x%02h value 0x%08h, expected 0x%08h",
                          packet.describe(), offset / ring_period, ring_period, packet.status, check.status,
                          check.read_data, expected));

    // Brings the model's open write to an end
    ring_write(index, reset_value);
  endtask

  // A read launched offset before rst_n falls is DONE with the value held
  // before the reset, or RESET with its data bytes unchanged
  task automatic read_before_reset(logic [6:0] index, logic [31:0] data, logic [31:0] reset_value,
                                   realtime offset, ref int done_count);
    ring_packet packet;
    realtime    fall;
    realtime    rise;
    realtime    target;

    ring_idle();
    packet = ring_post(1, index, data);
    ring_wait(packet);
    if (packet.status !== STATUS_DONE)
      log::fail($sformatf("%s before a core reset: status 0x%02h", packet.describe(), packet.status));

    plan_reset(reset_lead(), 5, fall, rise);
    target = fall - offset;
    packet = new();
    packet.node_access(NODE, 0, index, 32'b0);
    packet.allowed = STATUS_DONE | STATUS_RESET;
    packet.judge = 0;
    ring_launch_at(packet, target);
    ring_wait(packet);
    check_plan(packet, target, fall, rise);
    if (packet.status === STATUS_DONE) begin
      done_count++;
      if (packet.read_data !== data)
        log::fail($sformatf("%s launched %0.3f rr_clk cycles before rst_n fell (rr_clk %0.2f ns): DONE with 0x%08h, expected 0x%08h",
                            packet.describe(), offset / ring_period, ring_period, packet.read_data, data));
    end

    read_after_crossing(index, rise, packet);
    if (packet.status !== STATUS_DONE || packet.read_data !== reset_value)
      log::fail($sformatf("register 0x%02h after a core reset (rr_clk %0.2f ns): status 0x%02h value 0x%08h, expected 0x%08h",
                          index, ring_period, packet.status, packet.read_data, reset_value));
  endtask

  task automatic reset_crossing_sweep(realtime period);
    int      counter_done;
    int      control_done;

    ring_idle();
    ring_period = period;
    repeat (2) @(posedge rr_clk);
    launch_skew = core_period / 8.0;

    // Writes in eighths of a cycle up to two rr_clk cycles after rst_n rises,
    // then in whole cycles up to the eighth, which must be DONE
    counter_done = 0;
    control_done = 0;
    for (int eighth = 0; eighth <= 64; eighth += eighth < 16 ? 1 : 8) begin
      realtime offset;
      offset = eighth * period / 8.0 + launch_skew;
      write_after_reset(REG_COUNTER + 7'd9, 32'h5a56_0c7f ^ 32'(eighth), 32'h0, offset, counter_done);
      write_after_reset(REG_CONTROL, eighth % 2 ? 32'h2 : 32'h1, 32'h3, offset, control_done);
    end
    log::note($sformatf("rr_clk %0.2f ns: writes after a core reset DONE for %0d of 23 on COUNTER9 and %0d of 23 on CONTROL",
                        period, counter_done, control_done));

    // Reads from half a cycle to three rr_clk cycles before rst_n falls
    counter_done = 0;
    control_done = 0;
    for (int quarter = 2; quarter <= 12; quarter++) begin
      read_before_reset(REG_COUNTER + 7'd2, 32'h3ce8_bb1b ^ 32'(quarter << 8), 32'h0,
                        quarter * period / 4.0 - launch_skew, counter_done);
      read_before_reset(REG_CONTROL, quarter % 2 ? 32'h2 : 32'h1, 32'h3, quarter * period / 4.0 - launch_skew,
                        control_done);
    end
    log::note($sformatf("rr_clk %0.2f ns: reads before a core reset DONE for %0d of 11 on COUNTER2 and %0d of 11 on CONTROL",
                        period, counter_done, control_done));

    ring_idle();
    ring_period = RING_PERIOD;
    repeat (2) @(posedge rr_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset alone, in mid-traffic
  // ---------------------------------------------------------------------------

  // Keeps every port busy on its own words until stopped
  bit traffic_on;

  task automatic background_traffic(int words[$]);
    while (traffic_on) begin
      for (int p = 0; p < PORTS; p++)
        if (queue_of[p].size() < 2)
          void'(send(p, random.chance(20) ? OP_LOAD : random_atomic(), random.chance(50),
                     word_address(words[random.below(words.size())], random.below(2)), pick_value(0),
                     random.next()));
      @(sampled);
    end
  endtask

  task automatic test_ring_reset();
    int          words[$];
    ring_packet  packet;
    ring_packet  launched;
    int          answered_before;
    longint      cycle_before;

    for (int i = 0; i < 48; i++)
      words.push_back(random.below(8192));
    init_words(words);
    traffic_on = 1;
    fork
      background_traffic(words);
    join_none

    // Cut a packet for another node, then one for this node before its launch
    foreign_packet(9);
    repeat (4) @(posedge rr_clk);
    ring_reset(3);
    ring_idle();
    packet = ring_post(1, REG_COUNTER + 7'd4, 32'h4444_4444);
    repeat (3) @(posedge rr_clk);
    ring_reset(2);
    ring_idle();
    ring_expect(REG_COUNTER + 7'd4, 32'h0, "COUNTER4 after a write cut before its launch");

    // Cut a write after its launch, then a packet at the first edge out of reset
    answered_before = answered_total;
    cycle_before = cycle;
    packet = ring_post(1, REG_COUNTER + 7'd9, 32'h9999_0000);
    repeat (7) @(posedge rr_clk);
    ring_reset_cycles = 1;
    launched = ring_post(0, REG_CONTROL, 32'b0, STATUS_DONE | STATUS_BUSY);
    ring_wait(launched);
    ring_idle();
    packet = ring_post(0, REG_COUNTER + 7'd9);
    packet.judge = 0;
    ring_wait(packet);
    if (packet.status !== STATUS_DONE || !(packet.read_data inside {32'h0, 32'h9999_0000}))
      log::fail($sformatf("COUNTER9 after a write cut by the ring reset: status 0x%02h value 0x%08h",
                          packet.status, packet.read_data));
    ring_write(REG_COUNTER + 7'd9, 32'h0909_0909);

    // With the crossing idle, the packet at the first edge out of reset must be served
    ring_write(REG_COUNTER + 7'd5, 32'h0505_0505);
    ring_idle();
    repeat (2) @(posedge rr_clk);
    ring_reset_cycles = 3;
    packet = ring_post(0, REG_COUNTER + 7'd5);
    ring_wait(packet);
    ring_reset_cycles = 2;
    packet = ring_post(1, REG_COUNTER + 7'd6, 32'h0606_0606);
    ring_wait(packet);
    ring_expect(REG_COUNTER + 7'd6, 32'h0606_0606, "COUNTER6 written at the first edge out of ring reset");

    // The core went on: responses kept coming while the ring was reset
    if (answered_total - answered_before < int'(cycle - cycle_before))
      log::fail($sformatf("core traffic slowed during ring resets: %0d responses in %0d cycles",
                          answered_total - answered_before, cycle - cycle_before));
    traffic_on = 0;
    wait_drain();
  endtask
  // ---------------------------------------------------------------------------
  // Latency, unloaded and with every port at full rate
  // ---------------------------------------------------------------------------

  task automatic test_latency();
    int          words[$];
    int          rows[$];
    logic [15:0] wave;
    int          unloaded;
    string       unloaded_text;
    int          loaded;
    string       loaded_text;
    int          worst;
    int          accepted_before;
    longint      cycle_before;

    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++)
        words.push_back(word_of(g, p, 40 + g));
    init_words(words);
    for (int row = 48; row < 56; row++)
      for (int bank = 0; bank < 32; bank++)
        rows.push_back(word_of(bank % GROUPS, bank / GROUPS, row));
    init_words(rows);
    wave = 16'(random.next());

    // One request at a time, on every port, target and opcode class
    measure_latency = 1;
    worst_latency = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int target = 0; target <= GROUPS; target++) begin
        for (int kind = 0; kind < 2; kind++) begin
          wait_drain();
          wait_cycles(8);
          if (target == GROUPS) begin
            dispatch(wave);
            wait_sent();
            wait_cycles(8);
            void'(append(p, p + 8 * kind, wave, 32'(p + 1)));
            wave = wave + 16'd1;
          end else begin
            void'(send(p, kind ? random_atomic() : OP_LOAD, random.chance(50),
                       word_address(words[target * PORTS + (p + kind) % PORTS], random.below(2)),
                       pick_value(0), random.next()));
          end
        end
      end
    end
    wait_drain();
    unloaded = worst_latency;
    unloaded_text = worst_latency_text;

    // Every port at full rate, each on one bank of every group that no other
    // port uses. A port visits the groups in turn, so that its own requests
    // reach a bank four apart and never meet an atomic that holds it.
    worst_latency = 0;
    accepted_before = 0;
    for (int p = 0; p < PORTS; p++)
      accepted_before += model.accepted[p];
    cycle_before = cycle;
    for (int spread = 0; spread < 2; spread++) begin
      for (int i = 0; i < 240; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          int          group;
          int          bank;
          logic [3:0]  opcode;
          group = i % GROUPS;
          bank = (p + 3 * spread * group) % 8;
          opcode = random.chance(20) ? OP_LOAD : random.chance(10) ? OP_STORE : random_atomic();
          void'(send(p, opcode, random.chance(50),
                     word_address(word_of(group, bank, 48 + random.below(8)), random.below(2)),
                     pick_value(0), random.next()));
        end
      end
      wait_drain();
    end
    loaded = worst_latency;
    loaded_text = worst_latency_text;
    measure_latency = 0;
    accepted_before = -accepted_before;
    for (int p = 0; p < PORTS; p++)
      accepted_before += model.accepted[p];
    log::note($sformatf("loaded: %0d requests accepted in %0d cycles", accepted_before, cycle - cycle_before));

    worst = unloaded > loaded ? unloaded : loaded;
    $display("FIGURE latency_cycles %0d", worst);
    log::note($sformatf("unloaded worst %0d cycles: %s", unloaded, unloaded_text));
    log::note($sformatf("loaded worst %0d cycles: %s", loaded, loaded_text));
    if (worst > LATENCY_LIMIT)
      log::fail($sformatf("latency %0d cycles exceeds %0d", worst, LATENCY_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload: eight saturated ports on uniform random addresses
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int     words[$];
    int     workload_cycles;
    int     warm_cycles;
    longint stop;
    real    rate;

    warm_cycles = 200;
    workload_cycles = 2000;
    void'($value$plusargs("workload_cycles=%d", workload_cycles));

    // Every word gets a known value first
    for (int w = 0; w < 8192; w++)
      void'(send(w % PORTS, OP_STORE, 1, word_address(w), random.next()));
    wait_drain();

    window_start = cycle + warm_cycles;
    window_end = window_start + workload_cycles;
    window_atomics = 0;
    stop = window_end + 20;
    while (cycle < stop) begin
      for (int p = 0; p < PORTS; p++)
        while (queue_of[p].size() < 4)
          void'(send(p, random.chance(6) ? OP_LOAD : random_atomic(), random.chance(50),
                     word_address(random.below(8192), random.below(2)), pick_value(0), random.next()));
      @(sampled);
    end
    for (int p = 0; p < PORTS; p++)
      queue_of[p].delete();
    wait_drain();

    rate = real'(window_atomics) / real'(workload_cycles);
    $display("FIGURE atomics_per_cycle %0.2f", rate);
    if (rate < ATOMICS_FLOOR)
      log::fail($sformatf("%0.2f atomics per cycle, below %0.1f", rate, ATOMICS_FLOOR));
  endtask

  // ---------------------------------------------------------------------------
  // Random mix of everything
  // ---------------------------------------------------------------------------

  task automatic test_random();
    int          words[$];
    logic [15:0] wave;
    logic [15:0] waves[$];
    logic [31:0] data;

    for (int i = 0; i < 24; i++)
      words.push_back(random.below(8192));
    init_words(words);
    wave = 16'(random.next());
    dispatch_ahead(wave, 1);
    wave = wave + 16'd1;
    void'(append(0, 0, wave - 16'd1, 32'h1));

    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        ready_percent[p] = random.chance(50) ? 100 : 30 + random.below(70);
        idle_percent[p] = random.below(40);
      end

      // Memory traffic on a few words, so that ports meet often
      for (int i = 0; i < 30; i++)
        for (int p = 0; p < PORTS; p++)
          if (random.chance(70))
            void'(send(p, random.chance(15) ? (random.chance(50) ? OP_LOAD : 4'(14 + random.below(2)))
                                            : (random.chance(10) ? OP_STORE : random_atomic()),
                       random.chance(50), word_address(words[random.below(words.size())], random.below(2)),
                       pick_value(0), random.next()));

      // Waves in random order, their records alongside
      waves = {};
      for (int i = 0; i < 24; i++) begin
        dispatch(wave + 16'(i));
        waves.push_back(wave + 16'(i));
      end
      for (int i = waves.size() - 1; i > 0; i--) begin
        int          j;
        logic [15:0] swap;
        j = random.below(i + 1);
        swap = waves[i];
        waves[i] = waves[j];
        waves[j] = swap;
      end
      foreach (waves[i])
        void'(append(random.below(PORTS), random.below(COUNTERS), waves[i],
                     random.chance(25) ? 32'b0 : 32'(random.next()), random.chance(5)));
      wave = wave + 16'd24;

      // Register traffic alongside
      ring_read(7'(REG_REQUESTS + random.below(PORTS)), data);
      foreign_packet(1 + random.below(12));
      ring_read(7'(REG_REQUESTS + random.below(PORTS)), data);
      wait_drain();
      ring_read(REG_COUNTER + 7'(random.below(COUNTERS)), data);
    end
  endtask

  // ===========================================================================
  // Program
  // ===========================================================================

  initial begin : watchdog
    realtime limit;
    limit = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    log::fail($sformatf("watchdog: test %0s still running after %0.0f ns", test_name, limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : stimulus
    longint     seed;

    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    ring_random = new(~64'(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "opcodes";
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 100;
      for (int t = 0; t < 256; t++)
        free_tags[p].push_back(8'(t));
    end

    // Both resets from time 0, the ring reset ending on its own clock. The
    // core reset spans four rr_clk edges, because the ring side's crossing
    // state is set only by the core reset.
    want_rst_n = 0;
    reset_fall.push_back(0.0);
    ring_reset_cycles = 4;
    if (test_name == "register_ring")
      powerup_packet = ring_post(0, REG_CONTROL);
    wait_cycles(8);
    while (ring_cycle < 4)
      @(sampled);
    want_rst_n = 1;
    wait_running();
    if (test_name != "register_ring")
      wait_settled();

    case (test_name)
      "opcodes":        test_opcodes();
      "conflicts":      test_conflicts();
      "ordered":        test_ordered();
      "full_ring":      test_full_ring();
      "group3_burst":   test_group3_burst();
      "register_ring":  test_register_ring();
      "backpressure":   test_backpressure();
      "core_reset":     test_core_reset();
      "ring_reset":     test_ring_reset();
      "latency":        test_latency();
      "workload":       test_workload();
      "random":         test_random();
      default:          log::fail($sformatf("unknown test %0s", test_name));
    endcase

    // Every request answered, then the registers read back
    for (int p = 0; p < PORTS; p++) begin
      idle_percent[p] = 0;
      ready_percent[p] = 100;
      ready_low[p] = 0;
    end
    wait_drain();
    ring_idle();
    read_back();
    ring_idle();
    wait_cycles(4);
    if (model.ordering.unanswered() > 0)
      log::fail($sformatf("%0d ordered appends never answered", model.ordering.unanswered()));
    if (model.memory.open_words() > 0)
      log::fail($sformatf("%0d words still have unsettled requests", model.memory.open_words()));

    $display("test %0s: %0d responses checked (%0d atomics, %0d ordered), %0d node and %0d foreign ring packets, %0d reads not judged, %0d core cycles",
             test_name, answered_total, answered_atomics, ordered_responses, node_packets, foreign_packets,
             log::unchecked, cycle);
    if (log::failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", log::failures);
    $finish;
  end

endmodule
