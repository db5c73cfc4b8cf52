// ===========================================================================
// bank_group_tb.sv
// Directed and random unit test of the bank group
// ===========================================================================

module bank_group_tb
  import data_share_pkg::*;
#(
  parameter int BANKS = 8
);

  localparam int WORDS     = 2048;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    req_valid = '0;
  logic [1223:0] req_data = '0;
  logic [7:0]    req_credit;
  logic [7:0]    rsp_valid;
  logic [575:0]  rsp_data;
  logic [15:0]   scan_out;

  always #0.45 clk = !clk;

  bank_group #(
    .BANKS (BANKS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [GREQ_WIDTH-1:0] data;
    int                    sent;
  } request_t;

  typedef struct {
    int          due;
    int          sent;
    logic [7:0]  tag;
    logic [63:0] data;
  } expect_t;

  logic [63:0] model_memory [WORDS];
  logic [63:0] shadow_memory [WORDS];

  function automatic logic [63:0] operate(input logic [3:0] opcode, input logic [63:0] old_value,
                                          input logic [63:0] operand, input logic [63:0] compare,
                                          input bit wide);
    logic [63:0] mask;
    logic [63:0] o;
    logic [63:0] d;
    logic [63:0] c;
    logic [63:0] so;
    logic [63:0] sd;
    mask = wide ? '1 : 64'h0000_0000_ffff_ffff;
    o = old_value & mask;
    d = operand & mask;
    c = compare & mask;
    so = wide ? o : {{32{o[31]}}, o[31:0]};
    sd = wide ? d : {{32{d[31]}}, d[31:0]};
    case (opcode)
      OP_STORE: return d;
      OP_ADD:   return (o + d) & mask;
      OP_SMIN:  return ($signed(so) < $signed(sd)) ? o : d;
      OP_UMIN:  return (o < d) ? o : d;
      OP_SMAX:  return ($signed(so) > $signed(sd)) ? o : d;
      OP_UMAX:  return (o > d) ? o : d;
      OP_AND:   return o & d;
      OP_OR:    return o | d;
      OP_XOR:   return o ^ d;
      OP_INC:   return (o >= d) ? 64'd0 : ((o + 64'd1) & mask);
      OP_XCHG:  return d;
      OP_CAS:   return (o == c) ? d : o;
      default:  return o;
    endcase
  endfunction

  // Applies one request to a memory image and returns the response data
  function automatic logic [63:0] apply(ref logic [63:0] memory [WORDS], input logic [GREQ_WIDTH-1:0] request);
    logic [3:0]  opcode;
    bit          wide;
    bit          half;
    int          word;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [63:0] old_value;
    logic [63:0] new_value;
    opcode = request[GREQ_OPCODE_LSB +: 4];
    wide = request[GREQ_SIZE_BIT];
    half = request[GREQ_HALF_BIT];
    word = int'(request[GREQ_WORD_LSB +: 11]);
    operand = request[GREQ_OPERAND_LSB +: 64];
    compare = request[GREQ_COMPARE_LSB +: 64];
    if (wide) begin
      old_value = memory[word];
      memory[word] = operate(opcode, old_value, operand, compare, 1'b1);
    end else begin
      old_value = half ? {32'd0, memory[word][63:32]} : {32'd0, memory[word][31:0]};
      new_value = operate(opcode, old_value, operand, compare, 1'b0);
      if (half) begin
        memory[word][63:32] = new_value[31:0];
      end else begin
        memory[word][31:0] = new_value[31:0];
      end
    end
    return (opcode == OP_STORE) ? 64'd0 : old_value;
  endfunction

  // ---------------------------------------------------------------------------
  // Port drivers, grant monitor and response checker
  // ---------------------------------------------------------------------------

  request_t pending [PORTS][$];
  request_t inflight [PORTS][$];
  expect_t  expected [PORTS][$];
  int       credits [PORTS];
  int       cycle = 0;
  int       errors = 0;
  int       responses = 0;
  int       grants_total = 0;
  int       bank_grants [BANKS];
  int       longest_wait [PORTS];
  int       last_latency [PORTS];
  int       last_grant [PORTS];
  bit       traffic_on = 1'b0;

  function automatic int max(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int word_of(input int bank_index, input int row);
    logic [10:0] field;
    if (BANKS == 8) begin
      field = {row[7:0], bank_index[2:0]};
    end else begin
      field = {row[7:0], row[8], bank_index[1:0]};
    end
    return int'(field);
  endfunction

  function automatic logic [GREQ_WIDTH-1:0] make(input logic [3:0] opcode, input bit wide, input bit half,
                                                 input logic [7:0] tag, input int word,
                                                 input logic [63:0] operand, input logic [63:0] compare);
    logic [GREQ_WIDTH-1:0] request;
    request = '0;
    request[GREQ_OPCODE_LSB +: 4] = opcode;
    request[GREQ_SIZE_BIT] = wide;
    request[GREQ_TAG_LSB +: 8] = tag;
    request[GREQ_HALF_BIT] = half;
    request[GREQ_WORD_LSB +: 11] = word[10:0];
    request[GREQ_OPERAND_LSB +: 64] = operand;
    request[GREQ_COMPARE_LSB +: 64] = compare;
    return request;
  endfunction

  task automatic send(input int port, input logic [GREQ_WIDTH-1:0] request);
    request_t entry;
    entry.data = request;
    entry.sent = 0;
    void'(apply(shadow_memory, request));
    pending[port].push_back(entry);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        credits[p] = 2;
        inflight[p].delete();
        expected[p].delete();
      end
      req_valid <= '0;
    end else begin
      // Grants of the coming edge
      for (int p = 0; p < PORTS; p++) begin
        if (dut.pop[p]) begin
          request_t entry;
          expect_t  response;
          if (inflight[p].size() == 0) begin
            $error("port %0d: grant with an empty queue", p);
            errors++;
          end else begin
            entry = inflight[p].pop_front();
            response.due = cycle + 3;
            response.sent = entry.sent;
            response.tag = entry.data[GREQ_TAG_LSB +: 8];
            response.data = apply(model_memory, entry.data);
            expected[p].push_back(response);
            grants_total++;
            // Wait counted from the edge at which the request became the head
            if (cycle + 1 - max(entry.sent, last_grant[p]) > longest_wait[p]) begin
              longest_wait[p] = cycle + 1 - max(entry.sent, last_grant[p]);
            end
            last_grant[p] = cycle + 1;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (dut.bank_grant[b]) begin
          bank_grants[b]++;
        end
      end

      // Responses
      for (int p = 0; p < PORTS; p++) begin
        logic [71:0] word;
        word = rsp_data[72*p +: 72];
        if (expected[p].size() != 0 && expected[p][0].due < cycle) begin
          $error("port %0d: response for tag %0d missing", p, expected[p][0].tag);
          errors++;
          void'(expected[p].pop_front());
        end
        if (expected[p].size() != 0 && expected[p][0].due == cycle) begin
          expect_t response;
          response = expected[p].pop_front();
          responses++;
          last_latency[p] = response.due - response.sent;
          if (!rsp_valid[p]) begin
            $error("port %0d: no response at cycle %0d", p, cycle);
            errors++;
          end else if (word[7:0] !== response.tag || word[71:8] !== response.data) begin
            $error("port %0d: tag %0d data %h, expected tag %0d data %h", p, word[7:0], word[71:8],
                   response.tag, response.data);
            errors++;
          end
        end else if (rsp_valid[p]) begin
          $error("port %0d: unexpected response at cycle %0d", p, cycle);
          errors++;
        end
      end

      // Credits and new requests
      for (int p = 0; p < PORTS; p++) begin
        credits[p] += int'(req_credit[p]);
        if (credits[p] > 2) begin
          $error("port %0d: more than two credits", p);
          errors++;
        end
        if (traffic_on && credits[p] > 0 && pending[p].size() != 0) begin
          request_t entry;
          entry = pending[p].pop_front();
          entry.sent = cycle + 1;
          inflight[p].push_back(entry);
          credits[p]--;
          req_valid[p] <= 1'b1;
          req_data[GREQ_WIDTH*p +: GREQ_WIDTH] <= entry.data;
        end else begin
          req_valid[p] <= 1'b0;
          req_data[GREQ_WIDTH*p +: GREQ_WIDTH] <= {GREQ_WIDTH{1'bx}};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 6) begin
      @(negedge clk);
      idle++;
      for (int p = 0; p < PORTS; p++) begin
        if (pending[p].size() != 0 || inflight[p].size() != 0 || expected[p].size() != 0) begin
          idle = 0;
        end
      end
    end
  endtask

  task automatic clear_counts();
    grants_total = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_grants[b] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      longest_wait[p] = 0;
    end
  endtask

  // Rate of grants while every port still has requests waiting
  task automatic measure(input string name, output real rate);
    int start;
    int start_grants;
    bit busy;
    start = cycle;
    start_grants = grants_total;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (pending[p].size() != 0) begin
          busy = 1'b1;
        end
      end
    end
    rate = real'(grants_total - start_grants) / real'(cycle - start);
    $display("%s: %0.2f requests per cycle over %0d cycles", name, rate, cycle - start);
  endtask

  logic [3:0] opcodes [15] = '{OP_LOAD, OP_STORE, OP_ADD, OP_SMIN, OP_UMIN, OP_SMAX, OP_UMAX,
                               OP_AND, OP_OR, OP_XOR, OP_INC, OP_XCHG, OP_CAS, 4'd14, 4'd15};

  function automatic logic [63:0] interesting(input int choice, input logic [63:0] current);
    case (choice)
      0: return current;
      1: return current + 64'd1;
      2: return current - 64'd1;
      3: return 64'h8000_0000_8000_0000;
      4: return 64'h7fff_ffff_7fff_ffff;
      5: return '1;
      6: return '0;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // Requests of every kind on the port's own words, so the shadow image
  // is exact and compare values can be chosen to hit
  task automatic every_opcode(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      for (int p = 0; p < PORTS; p++) begin
        int          word;
        logic [3:0]  opcode;
        bit          wide;
        bit          half;
        logic [63:0] current;
        logic [63:0] operand;
        logic [63:0] compare;
        word = word_of($urandom_range(BANKS - 1), p * 4 + $urandom_range(3));
        opcode = opcodes[$urandom_range(14)];
        wide = 1'($urandom_range(1));
        half = 1'($urandom_range(1));
        current = shadow_memory[word];
        if (!wide) begin
          current = half ? {2{current[63:32]}} : {2{current[31:0]}};
        end
        operand = interesting($urandom_range(9), current);
        compare = interesting($urandom_range(3), current);
        send(p, make(opcode, wide, half, 8'($urandom), word, operand, compare));
      end
    end
  endtask

  int unsigned seed_value;
  real         rate;
  int          word_hot;
  int          word_other;

  initial begin
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    void'($urandom(seed_value));
    clear_counts();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    traffic_on = 1'b1;

    // Every word, 64-bit stores
    for (int w = 0; w < WORDS; w++) begin
      send(w % PORTS, make(OP_STORE, 1'b1, 1'b0, 8'(w), w, {$urandom, $urandom}, '0));
    end
    drain();
    $display("memory written");

    // Every opcode, both sizes and halves
    every_opcode(400);
    drain();
    $display("opcodes done");

    // Unloaded latency, from the queue edge to the output register edge
    send(3, make(OP_ADD, 1'b1, 1'b0, 8'd7, word_of(2, 5), 64'd3, '0));
    drain();
    $display("unloaded latency: %0d edges after the queue edge", last_latency[3]);
    if (last_latency[3] != 3) begin
      $error("unloaded latency %0d edges, expected 3", last_latency[3]);
      errors++;
    end

    // An atomic, one idle cycle, then a load of the same word
    for (int gap = 0; gap < 4; gap++) begin
      send(0, make(OP_ADD, 1'b1, 1'b0, 8'd1, word_of(1, 9), 64'd5, '0));
      repeat (gap + 1) @(negedge clk);
      send(1, make(OP_LOAD, 1'b1, 1'b0, 8'd2, word_of(1, 9), '0, '0));
      drain();
    end
    $display("atomic, gap, load done");

    // Same-word run fed by every port
    clear_counts();
    word_hot = word_of(5, 17);
    for (int i = 0; i < 200; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, make((i % 2 == 1) ? OP_ADD : OP_INC, i % 3 == 0, p % 2 == 1, 8'(i), word_hot, 64'($urandom_range(1000)), '0));
      end
    end
    measure("same-word run, eight ports", rate);
    if (rate < 0.95) begin
      $error("same-word run below one per cycle");
      errors++;
    end
    drain();

    // Every opcode from every port on two words of one bank, so that most
    // requests take the forward
    for (int i = 0; i < 300; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        int          word;
        logic [63:0] current;
        word = word_of(3, 60 + $urandom_range(1));
        current = shadow_memory[word];
        send(p, make(opcodes[$urandom_range(14)], 1'($urandom_range(1)), 1'($urandom_range(1)), 8'(i), word,
                     interesting($urandom_range(9), current), interesting($urandom_range(3), current)));
      end
    end
    drain();
    $display("forwarded opcodes done");

    // Hot word and a second word of the same bank
    clear_counts();
    word_hot = word_of(2, 40);
    word_other = word_of(2, 41);
    for (int i = 0; i < 200; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        send(p, make(OP_ADD, 1'b1, 1'b0, 8'(i), word_hot, 64'd1, '0));
      end
      send(0, make((i % 2 == 1) ? OP_LOAD : OP_XOR, 1'b1, 1'b0, 8'(i), word_other, {$urandom, $urandom}, '0));
    end
    measure("hot word with a second word", rate);
    $display("longest wait of the second word at the head: %0d cycles", longest_wait[0]);
    // Seven grants to the other ports and two write-back cycles that hold
    // the pointer, its own atomic's and the hot word's
    if (longest_wait[0] > 10) begin
      $error("second word waited %0d cycles behind a hot word", longest_wait[0]);
      errors++;
    end
    drain();

    // One port alone
    clear_counts();
    for (int i = 0; i < 400; i++) begin
      send(4, make(OP_ADD, 1'b1, 1'b0, 8'(i), $urandom_range(WORDS - 1), 64'd1, '0));
    end
    measure("one port alone", rate);
    drain();

    // Uniform random atomics on every port
    clear_counts();
    for (int i = 0; i < 1000; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, make(opcodes[2 + $urandom_range(10)], 1'($urandom_range(1)), 1'($urandom_range(1)), 8'(i),
                     $urandom_range(WORDS - 1), {$urandom, $urandom}, {$urandom, $urandom}));
      end
    end
    measure("uniform random atomics, eight ports", rate);
    for (int b = 0; b < BANKS; b++) begin
      $display("  bank %0d: %0d grants", b, bank_grants[b]);
    end
    drain();

    // Reset in traffic, then an access at the first cycle after it
    for (int i = 0; i < 50; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, make(OP_LOAD, 1'b1, 1'b0, 8'(i), $urandom_range(WORDS - 1), '0, '0));
      end
    end
    repeat (20) @(negedge clk);
    traffic_on = 1'b0;
    rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      pending[p].delete();
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    traffic_on = 1'b1;
    for (int w = 0; w < WORDS; w++) begin
      send(w % PORTS, make(OP_LOAD, 1'b1, 1'b0, 8'(w), w, '0, '0));
    end
    drain();
    $display("reset in traffic done");

    if (errors == 0) begin
      $display("PASS: %0d responses checked", responses);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $error("timeout");
    $finish;
  end

endmodule
