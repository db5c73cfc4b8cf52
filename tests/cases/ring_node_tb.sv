// ===========================================================================
// ring_node_tb.sv
// Directed unit test of the register ring node
// ===========================================================================

`timescale 1ns/1ps

module ring_node_tb #(
  parameter real CORE_HALF_PERIOD = 0.45,
  parameter real RING_OFFSET      = 0.3
);

  localparam logic [7:0] NODE = 8'h40;

  // Status bytes
  localparam logic [7:0] DONE  = 8'h01;
  localparam logic [7:0] RESET = 8'h02;
  localparam logic [7:0] BUSY  = 8'h04;
  localparam logic [7:0] LATE  = 8'h08;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        rr_clk = 1'b0;
  logic        rr_rst_n = 1'b0;
  logic        rr_in_valid = 1'b0;
  logic [7:0]  rr_in_data = '0;
  logic        rr_out_valid;
  logic [7:0]  rr_out_data;
  logic        clk = 1'b0;
  logic        clock_running = 1'b1;
  logic        rst_n = 1'b0;
  logic [7:0]  request_fire = '0;
  logic [4:0]  error_set;
  logic [4:0]  error_pulse = '0;
  logic [4:0]  error_at_access = '0;
  logic        release_enable;
  logic        counter_write;
  logic [4:0]  counter_index;
  logic [31:0] counter_wdata;
  logic [31:0] counter_rdata;
  logic [15:0] head_id = 16'h1234;
  logic        head_valid = 1'b1;
  logic [15:0] tail_id = 16'h1290;

  // Asynchronous clocks; the core clock can be held to keep a crossing open
  initial begin
    #RING_OFFSET;
    forever #2.0 rr_clk = !rr_clk;
  end

  always #CORE_HALF_PERIOD clk = clock_running && !clk;

  ring_node #(
    .NODE_ADDRESS (NODE)
  ) u_dut (
    .rr_clk         (rr_clk),
    .rr_rst_n       (rr_rst_n),
    .rr_in_valid    (rr_in_valid),
    .rr_in_data     (rr_in_data),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .request_fire   (request_fire),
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

  // An error can be raised in the very cycle in which an access is performed
  assign error_set = error_pulse | (error_at_access & {5{u_dut.u_registers.access}});

  // ---------------------------------------------------------------------------
  // Ordering unit stand-in
  // ---------------------------------------------------------------------------

  logic [31:0] counter [32];
  int          counter_writes = 0;

  assign counter_rdata = counter[counter_index];

  always @(posedge clk) begin
    if (counter_write) begin
      counter[counter_index] <= counter_wdata;
      counter_writes++;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  int         failures = 0;
  logic [7:0] ring_out [$];
  logic       idle_seen_in_reset = 1'b1;

  function automatic void fail(string message);
    failures++;
    $display("FAIL at %0t: %s", $time, message);
  endfunction

  always @(negedge clk) begin
    if (rst_n && $isunknown({release_enable, counter_write})) begin
      fail("unknown control output");
    end
  end

  always @(negedge rr_clk) begin
    if (rr_rst_n && $isunknown(rr_out_valid)) begin
      fail("unknown rr_out_valid");
    end
    if (rr_out_valid) begin
      ring_out.push_back(rr_out_data);
    end
    if (!rr_rst_n && rr_out_valid) begin
      idle_seen_in_reset = 1'b0;
    end
  end

  task automatic ring_cycles(int count);
    repeat (count) @(negedge rr_clk);
  endtask

  // Sends one packet and returns the bytes that the node forwarded
  task automatic send(input logic [7:0] packet [$], output logic [7:0] forwarded [$]);
    ring_out.delete();
    foreach (packet[i]) begin
      @(negedge rr_clk);
      rr_in_valid = 1'b1;
      rr_in_data = packet[i];
    end
    @(negedge rr_clk);
    rr_in_valid = 1'b0;
    rr_in_data = '0;
    ring_cycles(2);
    forwarded = ring_out;
  endtask

  function automatic void make_packet(output logic [7:0] packet [$], input logic write, input logic [6:0] index, input logic [31:0] data);
    logic [7:0] command;

    command = {write, index};
    packet = {NODE, command, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
  endfunction

  task automatic check_reply(string what, logic [7:0] packet [$], logic [7:0] forwarded [$], logic [31:0] read_value, logic replaced, logic [7:0] status);
    logic [7:0] expected [$];

    expected = packet;
    if (replaced) begin
      for (int i = 0; i < 4; i++) begin
        expected[6 + i] = read_value[8*i +: 8];
      end
    end
    expected[10] = status;
    if (forwarded != expected) begin
      fail($sformatf("%s: forwarded %p, expected %p", what, forwarded, expected));
    end
  endtask

  task automatic read_register(logic [6:0] index, logic [31:0] value, logic [7:0] status);
    logic [7:0] packet [$];
    logic [7:0] forwarded [$];

    make_packet(packet, 1'b0, index, 32'd0);
    send(packet, forwarded);
    check_reply($sformatf("read of 0x%02h", index), packet, forwarded, value, status == DONE, status);
  endtask

  task automatic write_register(logic [6:0] index, logic [31:0] value, logic [7:0] status);
    logic [7:0] packet [$];
    logic [7:0] forwarded [$];

    make_packet(packet, 1'b1, index, value);
    send(packet, forwarded);
    check_reply($sformatf("write of 0x%02h", index), packet, forwarded, 32'd0, 1'b0, status);
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  logic [7:0] packet [$];
  logic [7:0] forwarded [$];
  logic [7:0] foreign [3] = '{8'h41, 8'hc0, 8'h00};
  int         writes_before;

  initial begin
    foreach (counter[i]) begin
      counter[i] = 32'(i) * 32'h0101_0101;
    end

    // Both resets, then the reset values
    ring_cycles(6);
    rst_n = 1'b1;
    rr_rst_n = 1'b1;
    ring_cycles(4);
    read_register(7'h00, 32'h3, DONE);
    read_register(7'h01, 32'h0, DONE);
    read_register(7'h02, {1'b1, 15'd0, 16'h1234}, DONE);
    read_register(7'h03, 32'h1290, DONE);
    read_register(7'h05, 32'h0, DONE);
    read_register(7'h7f, 32'h0, DONE);
    if (!release_enable) begin
      fail("RELEASE_EN is 0 after reset");
    end

    // CONTROL
    write_register(7'h00, 32'hffff_fff2, DONE);
    ring_cycles(2);
    if (release_enable) begin
      fail("RELEASE_EN still 1 after writing 0");
    end
    read_register(7'h00, 32'h2, DONE);

    // Counters, written exactly once
    writes_before = counter_writes;
    write_register(7'h25, 32'h1234_5678, DONE);
    if (counter_writes != writes_before + 1 || counter[5] != 32'h1234_5678) begin
      fail($sformatf("counter 5 is %h after %0d writes", counter[5], counter_writes - writes_before));
    end
    read_register(7'h25, 32'h1234_5678, DONE);
    read_register(7'h3f, 32'h1f1f_1f1f, DONE);

    // ERROR: set by pulses, cleared by writing ones
    @(negedge clk);
    error_pulse = 5'b10101;
    @(negedge clk);
    error_pulse = 5'b00010;
    @(negedge clk);
    error_pulse = '0;
    read_register(7'h01, 32'h17, DONE);
    write_register(7'h01, 32'h05, DONE);
    read_register(7'h01, 32'h12, DONE);
    error_at_access = 5'b00001;
    write_register(7'h01, 32'h13, DONE);
    error_at_access = '0;
    read_register(7'h01, 32'h01, DONE);

    // REQUESTS, counted while COUNT_EN is 1
    repeat (7) begin
      @(negedge clk);
      request_fire = 8'b0000_0100;
    end
    @(negedge clk);
    request_fire = '0;
    read_register(7'h0a, 32'd7, DONE);
    write_register(7'h0a, 32'd100, DONE);
    read_register(7'h0a, 32'd100, DONE);
    write_register(7'h00, 32'h1, DONE);
    repeat (3) begin
      @(negedge clk);
      request_fire = 8'b0000_0100;
    end
    @(negedge clk);
    request_fire = '0;
    read_register(7'h0a, 32'd100, DONE);

    // Packets for other nodes pass unchanged, and a short one does nothing
    foreach (foreign[i]) begin
      packet = {foreign[i], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h55, 8'haa};
      send(packet, forwarded);
      if (forwarded != packet) begin
        fail($sformatf("foreign packet forwarded as %p", forwarded));
      end
    end
    writes_before = counter_writes;
    packet = {NODE, 8'ha5, 8'h11, 8'h22};
    send(packet, forwarded);
    ring_cycles(4);
    if (forwarded != packet || counter_writes != writes_before) begin
      fail($sformatf("short write packet forwarded as %p, %0d writes", forwarded, counter_writes - writes_before));
    end

    // BUSY: with the core clock held, one access stays open
    clock_running = 1'b0;
    read_register(7'h25, 32'd0, LATE);
    read_register(7'h25, 32'd0, BUSY);
    write_register(7'h26, 32'd77, BUSY);
    clock_running = 1'b1;
    ring_cycles(8);
    read_register(7'h25, 32'h1234_5678, DONE);
    if (counter[6] == 32'd77) begin
      fail("a BUSY write was performed");
    end

    // A LATE write still takes effect once the core runs
    clock_running = 1'b0;
    write_register(7'h27, 32'd99, LATE);
    clock_running = 1'b1;
    ring_cycles(8);
    if (counter[7] != 32'd99) begin
      fail("LATE write was not performed");
    end

    // RESET while the core is in reset, then DONE after it
    rst_n = 1'b0;
    ring_cycles(3);
    read_register(7'h00, 32'd0, RESET);
    write_register(7'h00, 32'h0, RESET);
    rst_n = 1'b1;
    ring_cycles(3);
    read_register(7'h00, 32'h3, DONE);

    // Core reset during an open write: never performed, and no hang
    writes_before = counter_writes;
    clock_running = 1'b0;
    write_register(7'h28, 32'd1234, LATE);
    rst_n = 1'b0;
    clock_running = 1'b1;
    ring_cycles(3);
    rst_n = 1'b1;
    ring_cycles(6);
    if (counter_writes != writes_before) begin
      fail($sformatf("write open across a core reset performed %0d times", counter_writes - writes_before));
    end
    read_register(7'h28, counter[8], DONE);

    // Core reset while a read is crossing ends it with RESET
    clock_running = 1'b0;
    make_packet(packet, 1'b0, 7'h00, 32'd0);
    fork
      send(packet, forwarded);
      begin
        ring_cycles(3);
        rst_n = 1'b0;
        clock_running = 1'b1;
      end
    join
    check_reply("read crossing a core reset", packet, forwarded, 32'd0, 1'b0, RESET);
    rst_n = 1'b1;
    ring_cycles(6);
    read_register(7'h00, 32'h3, DONE);

    // Ring reset: no bytes out, then a packet in the first cycle after it
    @(negedge rr_clk);
    rr_rst_n = 1'b0;
    rr_in_valid = 1'b1;
    rr_in_data = NODE;
    ring_cycles(3);
    rr_rst_n = 1'b1;
    make_packet(packet, 1'b0, 7'h03, 32'd0);
    ring_out.delete();
    foreach (packet[i]) begin
      rr_in_valid = 1'b1;
      rr_in_data = packet[i];
      @(negedge rr_clk);
    end
    rr_in_valid = 1'b0;
    ring_cycles(2);
    if (!idle_seen_in_reset) begin
      fail("bytes forwarded during ring reset");
    end
    check_reply("read in the first cycle after ring reset", packet, ring_out, 32'h1290, 1'b1, DONE);

    // Ring reset while an access is open: BUSY until the core side is idle
    clock_running = 1'b0;
    make_packet(packet, 1'b0, 7'h25, 32'd0);
    fork
      send(packet, forwarded);
      begin
        ring_cycles(4);
        rr_rst_n = 1'b0;
        ring_cycles(2);
        rr_rst_n = 1'b1;
      end
    join
    read_register(7'h25, 32'd0, BUSY);
    clock_running = 1'b1;
    ring_cycles(8);
    read_register(7'h25, 32'h1234_5678, DONE);

    if (failures == 0) begin
      $display("PASS ring_node_tb");
    end else begin
      $fatal(1, "ring_node_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "ring_node_tb: time-out");
  end

endmodule
