// ===========================================================================
// ordering_unit_tb.sv
// Directed unit test of the ordering unit
// ===========================================================================

`timescale 1ns/1ps

module ordering_unit_tb;

  import data_share_pkg::*;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] increment;
    logic [15:0] wave;
    logic [4:0]  index;
    logic [7:0]  tag;
    logic        size;
  } append_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [15:0]  disp_wave_id = '0;
  logic [7:0]   append_valid = '0;
  append_t      append_lane [PORTS];
  logic [495:0] append_data;
  logic [7:0]   append_credit;
  logic [7:0]   order_rsp_valid;
  logic [575:0] order_rsp_data;
  logic [7:0]   order_rsp_done = '0;
  logic         release_enable = 1'b1;
  logic         counter_write = 1'b0;
  logic [4:0]   counter_index = '0;
  logic [31:0]  counter_wdata = '0;
  logic [31:0]  counter_rdata;
  logic [15:0]  head_id;
  logic         head_valid;
  logic [15:0]  tail_id;
  logic [4:0]   error_set;

  always #0.45 clk = !clk;

  for (genvar p = 0; p < PORTS; p++) begin : lanes
    assign append_data[62*p +: 62] = append_lane[p];
  end

  ordering_unit u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_wave_id    (disp_wave_id),
    .append_valid    (append_valid),
    .append_data     (append_data),
    .append_credit   (append_credit),
    .order_rsp_valid (order_rsp_valid),
    .order_rsp_data  (order_rsp_data),
    .order_rsp_done  (order_rsp_done),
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
  // Reference state
  // ---------------------------------------------------------------------------

  int          failures = 0;
  int          cycle = 0;
  append_t     send_queue [PORTS][$];
  bit          send_any_time [PORTS][$];
  logic [15:0] record_queue [$];
  int          credits [PORTS];

  // Waves by ID, from their append
  append_t     wave_append [int];
  int          wave_port [int];
  logic [31:0] model_counter [COUNTERS];
  logic [15:0] model_head;
  int          released = 0;
  int          outstanding = 0;
  int          last_release_cycle = 0;
  int          release_gaps = 0;

  // Error responses expected at once, by port and tag
  int          expected_error [PORTS][int];
  int          error_count [5];
  int          expected_count [5];

  // Response merge stand-in
  int          entries_used [PORTS];
  int          done_delay [PORTS][$];
  int          drive_cycle [PORTS];
  logic [7:0]  done_hold = '0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle loop: sample at the falling edge, then drive
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    cycle++;

    // Control outputs are known from the first cycle after reset
    if (rst_n && $isunknown({disp_ready, append_credit, order_rsp_valid, head_valid, error_set})) begin
      fail("unknown control output");
    end

    // Credits, records and error flags of the last edge
    for (int p = 0; p < PORTS; p++) begin
      if (append_credit[p]) begin
        credits[p]++;
      end
    end
    for (int f = 0; f < 5; f++) begin
      if (error_set[f]) begin
        error_count[f]++;
      end
    end

    // Responses
    for (int p = 0; p < PORTS; p++) begin
      if (order_rsp_valid[p]) begin
        check_response(p, order_rsp_data[72*p +: 72]);
        entries_used[p]++;
        if (entries_used[p] > 2) begin
          fail($sformatf("port %0d holds %0d ordered responses", p, entries_used[p]));
        end
        done_delay[p].push_back(2 + (cycle % 3));
      end
    end

    // Entries freed by the merge
    for (int p = 0; p < PORTS; p++) begin
      order_rsp_done[p] <= 1'b0;
      if (done_delay[p].size() != 0 && !done_hold[p]) begin
        if (done_delay[p][0] <= 1) begin
          void'(done_delay[p].pop_front());
          order_rsp_done[p] <= 1'b1;
          entries_used[p]--;
        end else begin
          done_delay[p][0]--;
        end
      end
    end

    // Dispatch records, taken at the next rising edge when disp_ready is up
    disp_valid <= 1'b0;
    if (rst_n && record_queue.size() != 0) begin
      disp_valid <= 1'b1;
      disp_wave_id <= record_queue[0];
      if (disp_ready) begin
        void'(record_queue.pop_front());
        outstanding++;
      end
    end
    if (outstanding > RING_SLOTS) begin
      fail($sformatf("%0d waves outstanding", outstanding));
    end

    // Appends, within the credits and, unless sent to be refused, within
    // the window of the present head
    for (int p = 0; p < PORTS; p++) begin
      append_valid[p] <= 1'b0;
      if (rst_n && credits[p] > 0 && send_queue[p].size() != 0 && (send_any_time[p][0] || (head_valid && 16'(send_queue[p][0].wave - head_id) < 16'd128))) begin
        void'(send_any_time[p].pop_front());
        append_lane[p] <= send_queue[p].pop_front();
        append_valid[p] <= 1'b1;
        credits[p]--;
        drive_cycle[p] = cycle;
      end
    end
  end

  task automatic check_response(int port, logic [71:0] response);
    logic [7:0]  tag;
    logic [63:0] data;
    append_t     expected;

    tag = response[7:0];
    data = response[71:8];
    if (expected_error[port].exists(int'(tag))) begin
      if (data != 64'h8000_0000_0000_0000) begin
        fail($sformatf("port %0d tag %0d error response data %h", port, tag, data));
      end
      expected_error[port].delete(int'(tag));
      return;
    end
    if (!wave_append.exists(int'(model_head))) begin
      fail($sformatf("port %0d tag %0d answered, head %0d has no append", port, tag, model_head));
      return;
    end
    expected = wave_append[int'(model_head)];
    if (wave_port[int'(model_head)] != port || expected.tag != tag) begin
      fail($sformatf("release of wave %0d on port %0d tag %0d, expected port %0d tag %0d", model_head, port, tag, wave_port[int'(model_head)], expected.tag));
    end
    if (data != {expected.size, 31'd0, model_counter[expected.index]}) begin
      fail($sformatf("wave %0d response %h, expected counter %0d = %h", model_head, data, expected.index, model_counter[expected.index]));
    end
    if (!expected.size) begin
      model_counter[expected.index] += expected.increment;
    end
    wave_append.delete(int'(model_head));
    model_head++;
    released++;
    outstanding--;
    if (cycle != last_release_cycle + 1) begin
      release_gaps++;
    end
    last_release_cycle = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------------

  logic [7:0] next_tag [PORTS];

  task automatic step(int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  task automatic reset_unit();
    rst_n = 1'b0;
    step(4);
    record_queue.delete();
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p].delete();
      send_any_time[p].delete();
      expected_error[p].delete();
      done_delay[p].delete();
      credits[p] = 2;
      entries_used[p] = 0;
      next_tag[p] = 8'd0;
    end
    wave_append.delete();
    wave_port.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      model_counter[i] = '0;
    end
    outstanding = 0;
    step(1);
    rst_n = 1'b1;
  endtask

  function automatic append_t make_append(int port, logic [15:0] wave, logic [4:0] index, logic [31:0] increment, logic size);
    append_t item;

    item.increment = increment;
    item.wave = wave;
    item.index = index;
    item.tag = next_tag[port];
    item.size = size;
    next_tag[port]++;
    return item;
  endfunction

  // An append that must be stored and released in wave order
  task automatic send_ordered(int port, logic [15:0] wave, logic [4:0] index, logic [31:0] increment, logic size);
    append_t item;

    item = make_append(port, wave, index, increment, size);
    wave_append[int'(wave)] = item;
    wave_port[int'(wave)] = port;
    send_queue[port].push_back(item);
    send_any_time[port].push_back(1'b0);
    if (size) begin
      expected_count[ERR_SIZE]++;
    end
  endtask

  // An append that must be answered at once with an error
  task automatic send_rejected(int port, logic [15:0] wave, int flag);
    append_t item;

    item = make_append(port, wave, 5'd0, 32'd1, 1'b0);
    expected_error[port][int'(item.tag)] = flag;
    send_queue[port].push_back(item);
    send_any_time[port].push_back(1'b1);
    expected_count[flag]++;
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    int pending_errors;

    waited = 0;
    do begin
      step(1);
      waited++;
      pending_errors = 0;
      for (int p = 0; p < PORTS; p++) begin
        pending_errors += send_queue[p].size() + expected_error[p].size();
      end
    end while ((pending_errors != 0 || record_queue.size() != 0 || wave_append.size() != 0) && waited < limit);
    step(8);
    if (waited >= limit) begin
      fail($sformatf("not quiet after %0d cycles: %0d appends unreleased, head %0d", limit, wave_append.size(), model_head));
    end
  endtask

  task automatic check_flags(string scenario);
    for (int f = 0; f < 5; f++) begin
      if (error_count[f] != expected_count[f]) begin
        fail($sformatf("%s: error flag %0d pulsed %0d times, expected %0d", scenario, f, error_count[f], expected_count[f]));
      end
      error_count[f] = 0;
      expected_count[f] = 0;
    end
    $display("%s: released %0d waves, %0d failures so far", scenario, released, failures);
  endtask

  // Waves first..first+count-1 recorded, appended in an order shuffled
  // within blocks of 64
  task automatic run_shuffled(logic [15:0] first, int count);
    int order [$];
    logic [15:0] wave;

    for (int i = 0; i < count; i++) begin
      record_queue.push_back(first + 16'(i));
    end
    for (int block = 0; block < count; block += 64) begin
      order.delete();
      for (int i = block; i < count && i < block + 64; i++) begin
        order.push_back(i);
      end
      order.shuffle();
      foreach (order[i]) begin
        wave = first + 16'(order[i]);
        send_ordered($urandom_range(PORTS-1), wave, 5'($urandom_range(3)), $urandom, 1'b0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  initial begin
    void'($urandom(7));
    for (int f = 0; f < 5; f++) begin
      error_count[f] = 0;
      expected_count[f] = 0;
    end

    // No head before the first record
    reset_unit();
    send_rejected(3, 16'd10, ERR_NO_HEAD);
    wait_quiet(50);
    if (head_valid) begin
      fail("head valid before any record");
    end
    check_flags("no head");

    // First record sets head and tail
    model_head = 16'd100;
    record_queue.push_back(16'd100);
    step(4);
    if (!head_valid || head_id != 16'd100 || tail_id != 16'd101) begin
      fail($sformatf("after first record head %0d valid %0d tail %0d", head_id, head_valid, tail_id));
    end

    // Latency into an idle unit: write, head read, response register
    send_ordered(0, 16'd100, 5'd1, 32'd7, 1'b0);
    while (!order_rsp_valid[0]) begin
      step(1);
    end
    if (cycle - drive_cycle[0] != 2) begin
      fail($sformatf("idle append answered at edge %0d after its write edge, expected 2", cycle - drive_cycle[0]));
    end
    wait_quiet(50);
    check_flags("first record and latency");

    // In-order release of out-of-order arrivals
    run_shuffled(16'd101, 100);
    wait_quiet(2000);
    check_flags("out-of-order arrival");

    // Duplicate and window, while the head waits for its append
    record_queue.push_back(16'd201);
    record_queue.push_back(16'd202);
    send_ordered(1, 16'd202, 5'd2, 32'd3, 1'b0);
    step(10);
    send_rejected(5, 16'd202, ERR_DUPLICATE);
    send_rejected(6, 16'd201 + 16'd128, ERR_WINDOW);
    send_rejected(6, 16'd200, ERR_WINDOW);
    step(20);
    send_ordered(4, 16'd201, 5'd2, 32'd11, 1'b0);
    wait_quiet(200);
    check_flags("duplicate and window");

    // A 64-bit append is released in turn without moving its counter
    record_queue.push_back(16'd203);
    record_queue.push_back(16'd204);
    send_ordered(2, 16'd203, 5'd2, 32'd99, 1'b1);
    send_ordered(2, 16'd204, 5'd2, 32'd5, 1'b0);
    wait_quiet(100);
    check_flags("size 64");

    // Release stalls while disabled, and while the port has no free entry
    release_enable = 1'b0;
    done_hold[3] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      record_queue.push_back(16'd205 + 16'(i));
      send_ordered(3, 16'd210 - 16'(i), 5'd3, 32'(i + 1), 1'b0);
    end
    step(40);
    if (wave_append.size() != 6) begin
      fail("a wave was released while RELEASE_EN was 0");
    end
    release_enable = 1'b1;
    step(40);
    if (wave_append.size() != 4) begin
      fail($sformatf("%0d waves left with port 3 holding both entries, expected 4", wave_append.size()));
    end
    done_hold[3] = 1'b0;
    wait_quiet(200);
    check_flags("stalled release");

    // A ring write wins over a release on the same counter
    release_enable = 1'b0;
    record_queue.push_back(16'd211);
    send_ordered(7, 16'd211, 5'd9, 32'd40, 1'b0);
    step(10);
    release_enable = 1'b1;
    counter_write = 1'b1;
    counter_index = 5'd9;
    counter_wdata = 32'd1000;
    step(1);
    counter_write = 1'b0;
    wait_quiet(50);
    model_counter[9] = 32'd1000;
    #0.1;
    if (counter_rdata != 32'd1000) begin
      fail($sformatf("counter 9 is %0d after the ring write, expected 1000", counter_rdata));
    end
    check_flags("ring write and release");

    // A record that differs from the tail flags RECORD and still releases
    record_queue.push_back(16'd212 + 16'd3);
    send_ordered(0, 16'd212, 5'd0, 32'd1, 1'b0);
    expected_count[ERR_RECORD]++;
    wait_quiet(50);
    check_flags("record mismatch");

    // Full ring: 128 waves outstanding stop the dispatcher
    release_enable = 1'b0;
    for (int i = 0; i < RING_SLOTS + 1; i++) begin
      record_queue.push_back(16'd213 + 16'(i));
    end
    step(200);
    if (record_queue.size() != 1 || disp_ready) begin
      fail($sformatf("full ring: %0d records left, disp_ready %0d", record_queue.size(), disp_ready));
    end
    for (int i = 0; i < 64; i++) begin
      send_ordered(i % PORTS, 16'd213 + 16'(i), 5'(i % 4), 32'(i), 1'b0);
    end
    step(100);
    release_enable = 1'b1;
    release_gaps = 0;
    step(120);
    if (release_gaps != 1) begin
      fail($sformatf("64 stored waves released with %0d gaps", release_gaps - 1));
    end
    for (int i = 64; i < RING_SLOTS + 1; i++) begin
      send_ordered(i % PORTS, 16'd213 + 16'(i), 5'(i % 4), 32'(i), 1'b0);
    end
    wait_quiet(1000);
    check_flags("full ring and sustained release");

    // Wrap-around of the wave ID
    reset_unit();
    model_head = 16'd65500;
    run_shuffled(16'd65500, 200);
    wait_quiet(3000);
    if (head_id != 16'd164) begin
      fail($sformatf("head %0d after the wrap, expected 164", head_id));
    end
    check_flags("wave ID wrap-around");

    if (failures == 0) begin
      $display("PASS ordering_unit_tb");
    end else begin
      $fatal(1, "ordering_unit_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "ordering_unit_tb: time-out");
  end

endmodule
