// ===========================================================================
// data_share_model.sv
// Reference model and scoreboard of the data share
// ===========================================================================

package data_share_model;

  import data_share_pkg::*;

  // ===========================================================================
  // Register ring
  // ===========================================================================

  localparam logic [6:0] REG_CONTROL  = 7'h00;
  localparam logic [6:0] REG_ERROR    = 7'h01;
  localparam logic [6:0] REG_HEAD     = 7'h02;
  localparam logic [6:0] REG_TAIL     = 7'h03;
  localparam logic [6:0] REG_REQUESTS = 7'h08;
  localparam logic [6:0] REG_COUNTER  = 7'h20;

  localparam logic [7:0] STATUS_DONE  = 8'h01;
  localparam logic [7:0] STATUS_RESET = 8'h02;
  localparam logic [7:0] STATUS_BUSY  = 8'h04;
  localparam logic [7:0] STATUS_LATE  = 8'h08;

  // Cycles between an append's acceptance and its check in the ordering unit
  localparam int ARRIVAL_CYCLES = 24;

  localparam int FAILURE_LIMIT  = 20;

  // ===========================================================================
  // Failure log
  // ===========================================================================

  class log;
    static int     failures = 0;
    static int     unchecked = 0;
    static longint cycle = 0;

    // Stops the run after many failures
    static function void fail(string text);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      if (failures >= FAILURE_LIMIT) begin
        $display("BENCH FAIL: stopped after %0d failures", failures);
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("note cycle %0d: %s", cycle, text);
    endfunction
  endclass

  // ===========================================================================
  // Operations
  // ===========================================================================

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_LOAD:   return "LOAD";
      OP_STORE:  return "STORE";
      OP_ADD:    return "ADD";
      OP_SMIN:   return "SMIN";
      OP_UMIN:   return "UMIN";
      OP_SMAX:   return "SMAX";
      OP_UMAX:   return "UMAX";
      OP_AND:    return "AND";
      OP_OR:     return "OR";
      OP_XOR:    return "XOR";
      OP_INC:    return "INC";
      OP_XCHG:   return "XCHG";
      OP_CAS:    return "CAS";
      OP_APPEND: return "APPEND";
      default:   return $sformatf("CODE%0d", opcode);
    endcase
  endfunction

  // New value of a word or half, all of the request's size
  function automatic logic [63:0] new_value(logic [3:0] opcode, logic size,
                                            logic [63:0] old, logic [63:0] operand, logic [63:0] compare);
    logic [63:0] result;
    logic        less_signed;
    logic        less_unsigned;

    if (!size) begin
      old     = {32'b0, old[31:0]};
      operand = {32'b0, operand[31:0]};
      compare = {32'b0, compare[31:0]};
      less_signed = $signed(old[31:0]) < $signed(operand[31:0]);
    end else begin
      less_signed = $signed(old) < $signed(operand);
    end
    less_unsigned = old < operand;

    case (opcode)
      OP_STORE: result = operand;
      OP_ADD:   result = old + operand;
      OP_SMIN:  result = less_signed ? old : operand;
      OP_UMIN:  result = less_unsigned ? old : operand;
      OP_SMAX:  result = less_signed ? operand : old;
      OP_UMAX:  result = less_unsigned ? operand : old;
      OP_AND:   result = old & operand;
      OP_OR:    result = old | operand;
      OP_XOR:   result = old ^ operand;
      OP_INC:   result = less_unsigned ? old + 64'd1 : 64'd0;
      OP_XCHG:  result = operand;
      OP_CAS:   result = (old == compare) ? operand : old;
      default:  result = old;
    endcase

    if (!size)
      result[63:32] = 32'b0;
    return result;
  endfunction

  function automatic int tag_key(int port, logic [7:0] tag);
    return port * 256 + int'(tag);
  endfunction

  function automatic bit is_atomic(logic [3:0] opcode);
    return opcode >= OP_ADD && opcode <= OP_CAS;
  endfunction

  // ===========================================================================
  // Request record
  // ===========================================================================

  class request;
    int          port;
    logic [7:0]  tag;
    logic [3:0]  opcode;
    logic        size;
    logic [15:0] address;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [2:0]  reserved;

    longint      accept_cycle = -1;
    longint      valid_cycle = -1;
    bit          answered = 0;
    bit          dropped = 0;
    logic [63:0] data = '0;

    function logic [159:0] pack();
      logic [159:0] bits;
      bits = '0;
      bits[3:0]     = opcode;
      bits[4]       = size;
      bits[12:5]    = tag;
      bits[28:13]   = address;
      bits[92:29]   = operand;
      bits[156:93]  = compare;
      bits[159:157] = reserved;
      return bits;
    endfunction

    function int word();
      return int'(address[15:3]);
    endfunction

    function logic [63:0] half_mask();
      if (size)
        return '1;
      return address[2] ? 64'hffff_ffff_0000_0000 : 64'h0000_0000_ffff_ffff;
    endfunction

    function string describe();
      string text;
      if (opcode == OP_APPEND)
        text = $sformatf("port %0d tag 0x%02h APPEND%0s counter %0d wave 0x%04h increment 0x%08h",
                         port, tag, size ? "/64" : "", address[4:0], compare[15:0], operand[31:0]);
      else
        text = $sformatf("port %0d tag 0x%02h %0s/%0d address 0x%04h operand 0x%016h compare 0x%016h",
                         port, tag, opcode_name(opcode), size ? 64 : 32, address, operand, compare);
      return {text, $sformatf(" accepted %0d", accept_cycle)};
    endfunction
  endclass

  typedef request request_list[$];

  // ===========================================================================
  // Memory words
  // ===========================================================================

  class word_state;
    logic [63:0] value[$];
    logic [63:0] known[$];
    request      pending[$];
    int          unanswered = 0;
  endclass

  class search_state;
    int          position[PORTS] = '{default: 0};
    logic [63:0] value = '0;
    logic [63:0] known = '0;
  endclass

  class memory_model;
    word_state words[int];
    int        checked = 0;

    // Applies one request to one candidate word, or returns 0 when its response cannot come from it
    static function bit step(request r, ref logic [63:0] value, ref logic [63:0] known);
      logic [63:0] mask;
      logic [63:0] old;
      logic [63:0] result;
      logic [63:0] seen;

      mask = r.half_mask();
      if ($isunknown(r.data))
        return 0;
      if (r.opcode == OP_STORE) begin
        if (r.data !== 64'b0)
          return 0;
      end else begin
        seen = r.size ? r.data : (r.address[2] ? {r.data[31:0], 32'b0} : {32'b0, r.data[31:0]});
        if (!r.size && r.data[63:32] !== 32'b0)
          return 0;
        if (((seen ^ value) & known & mask) != 64'b0)
          return 0;
        value = (value & ~mask) | (seen & mask);
        known = known | mask;
      end

      old = r.size ? value : (r.address[2] ? {32'b0, value[63:32]} : {32'b0, value[31:0]});
      result = new_value(r.opcode, r.size, old, r.operand, r.compare);
      if (r.size)
        value = result;
      else if (r.address[2])
        value[63:32] = result[31:0];
      else
        value[31:0] = result[31:0];
      if (r.opcode == OP_STORE)
        known = known | mask;
      return 1;
    endfunction

    function word_state find(int index);
      if (!words.exists(index)) begin
        words[index] = new();
        words[index].value.push_back(64'b0);
        words[index].known.push_back(64'b0);
      end
      return words[index];
    endfunction

    function void accept(request r);
      word_state state;
      state = find(r.word());
      state.pending.push_back(r);
      state.unanswered++;
    endfunction

    function void respond(request r);
      word_state state;
      state = find(r.word());
      state.unanswered--;
      if (state.unanswered == 0)
        settle(r.word(), state);
    endfunction

    // Forgets a word's value, as when a reset drops requests to it
    function void forget(int index);
      word_state state;
      state = find(index);
      state.value = {64'b0};
      state.known = {64'b0};
    endfunction

    // Finds every serial order of the settled requests on one word that keeps
    // each port's order and explains every returned value
    function void settle(int index, word_state state);
      request      lists[PORTS][$];
      longint      later_valid[PORTS][$];
      search_state frontier[$];
      search_state next[$];
      search_state start;
      bit          visited[string];
      logic [63:0] final_value[$];
      logic [63:0] final_known[$];
      int          total;

      total = state.pending.size();

      // Fast path: one request, one candidate
      if (total == 1 && state.value.size() == 1) begin
        request      r;
        logic [63:0] value;
        logic [63:0] known;
        logic [63:0] expect_data;
        r = state.pending[0];
        value = state.value[0];
        known = state.known[0];
        expect_data = r.opcode == OP_STORE ? 64'b0 :
                      r.size ? value : (r.address[2] ? {32'b0, value[63:32]} : {32'b0, value[31:0]});
        if (!step(r, value, known)) begin
          logic [63:0] expect_known;
          expect_known = r.opcode == OP_STORE ? '1 :
                         r.size ? state.known[0] : (r.address[2] ? {32'hffff_ffff, state.known[0][63:32]}
                                                                   : {32'hffff_ffff, state.known[0][31:0]});
          log::fail($sformatf("%s: response data expected 0x%016h (known bits 0x%016h) seen 0x%016h",
                              r.describe(), expect_data, expect_known, r.data));
          forget(index);
        end else begin
          state.value[0] = value;
          state.known[0] = known;
        end
        state.pending.delete();
        checked++;
        return;
      end

      // Port lists and the earliest later response on every port
      foreach (state.pending[i])
        lists[state.pending[i].port].push_back(state.pending[i]);
      for (int p = 0; p < PORTS; p++) begin
        longint earliest;
        earliest = 64'h7fff_ffff_ffff_ffff;
        later_valid[p] = {};
        for (int i = lists[p].size() - 1; i >= 0; i--) begin
          if (lists[p][i].valid_cycle < earliest)
            earliest = lists[p][i].valid_cycle;
          later_valid[p].push_front(earliest);
        end
        later_valid[p].push_back(64'h7fff_ffff_ffff_ffff);
      end

      foreach (state.value[c]) begin
        start = new();
        start.value = state.value[c];
        start.known = state.known[c];
        frontier.push_back(start);
      end

      for (int level = 0; level < total && frontier.size() > 0; level++) begin
        next = {};
        visited.delete();
        foreach (frontier[f]) begin
          for (int p = 0; p < PORTS; p++) begin
            request      r;
            bit          ready;
            logic [63:0] value;
            logic [63:0] known;
            string       key;
            search_state successor;

            if (frontier[f].position[p] >= lists[p].size())
              continue;
            r = lists[p][frontier[f].position[p]];

            // A request accepted after another's response was seen comes after it
            ready = 1;
            for (int q = 0; q < PORTS; q++)
              if (q != p && later_valid[q][frontier[f].position[q]] < r.accept_cycle)
                ready = 0;
            if (!ready)
              continue;

            value = frontier[f].value;
            known = frontier[f].known;
            if (!step(r, value, known))
              continue;

            successor = new();
            successor.position = frontier[f].position;
            successor.position[p]++;
            successor.value = value;
            successor.known = known;
            key = $sformatf("%h %h", value, known);
            foreach (successor.position[q])
              key = {key, $sformatf(" %0d", successor.position[q])};
            if (visited.exists(key))
              continue;
            visited[key] = 1;
            next.push_back(successor);
          end
        end
        frontier = next;
      end

      checked += total;
      if (frontier.size() == 0) begin
        log::fail($sformatf("word 0x%04h: no serial order explains the %0d responses below", index, total));
        foreach (state.value[c])
          $display("  start value 0x%016h known 0x%016h", state.value[c], state.known[c]);
        foreach (state.pending[i])
          $display("  %s response 0x%016h valid %0d", state.pending[i].describe(),
                   state.pending[i].data, state.pending[i].valid_cycle);
        forget(index);
        state.pending.delete();
        return;
      end

      // Distinct final candidates, merged into their common known bits when there are many
      foreach (frontier[f]) begin
        bit found;
        found = 0;
        foreach (final_value[c])
          if (final_value[c] == frontier[f].value && final_known[c] == frontier[f].known)
            found = 1;
        if (!found) begin
          final_value.push_back(frontier[f].value);
          final_known.push_back(frontier[f].known);
        end
      end
      if (final_value.size() > 8) begin
        logic [63:0] agree;
        agree = final_known[0];
        foreach (final_value[c])
          agree &= final_known[c] & ~(final_value[c] ^ final_value[0]);
        final_value = {final_value[0] & agree};
        final_known = {agree};
      end
      state.value = final_value;
      state.known = final_known;
      state.pending.delete();
    endfunction

    // A core reset drops requests in flight, which may or may not have reached memory
    function void drop_all();
      foreach (words[index]) begin
        if (words[index].pending.size() > 0) begin
          words[index].pending.delete();
          words[index].unanswered = 0;
          forget(index);
        end
      end
    endfunction

    function int open_words();
      int count;
      count = 0;
      foreach (words[index])
        if (words[index].pending.size() > 0)
          count++;
      return count;
    endfunction
  endclass

  // ===========================================================================
  // Ordering unit
  // ===========================================================================

  class append_entry;
    request      source;
    logic [15:0] wave;
    int          counter;
    logic [31:0] increment;
    bit          error_mark;
    bit          record_mismatch;
  endclass

  class ordering_model;
    bit          head_valid;
    logic [15:0] head;
    logic [15:0] tail;
    logic [15:0] ring[RING_SLOTS];
    bit          arrived[RING_SLOTS];
    append_entry pending[RING_SLOTS];
    bit          release_enable;

    // Counters, with a ring write that may land anywhere among the unchecked releases
    logic [31:0] counter[COUNTERS];
    bit          write_open[COUNTERS];
    bit          write_applied[COUNTERS];
    logic [31:0] write_value[COUNTERS];
    int          write_limit[COUNTERS];

    // Error flags are 0, 1 or unknown, with the time bounds of their last events
    logic [ERR_FLAGS-1:0] flags;
    longint      flag_clear_reply[ERR_FLAGS];
    longint      flag_event_latest[ERR_FLAGS];

    append_entry released[$];
    int          released_total = 0;
    int          checked_total = 0;
    logic [63:0] immediate[int];
    request      observed[int];
    longint      last_activity = 0;
    int          responses = 0;

    function new();
      reset();
    endfunction

    function void reset();
      head_valid = 0;
      head = '0;
      tail = '0;
      foreach (arrived[s]) begin
        arrived[s] = 0;
        pending[s] = null;
        ring[s] = '0;
      end
      release_enable = 1;
      foreach (counter[c]) begin
        counter[c] = '0;
        write_open[c] = 0;
        write_applied[c] = 0;
        write_value[c] = '0;
        write_limit[c] = 0;
      end
      flags = '0;
      foreach (flag_clear_reply[b]) begin
        flag_clear_reply[b] = -1;
        flag_event_latest[b] = -1;
      end
      released.delete();
      released_total = 0;
      checked_total = 0;
      immediate.delete();
      observed.delete();
      last_activity = log::cycle;
    endfunction

    function int outstanding();
      if (!head_valid)
        return 0;
      return int'(16'(tail - head));
    endfunction

    // An error event that happened between earliest and latest
    function void raise(int flag, longint earliest, longint latest);
      if (flag_clear_reply[flag] >= earliest)
        flags[flag] = 1'bx;
      else
        flags[flag] = 1'b1;
      if (latest > flag_event_latest[flag])
        flag_event_latest[flag] = latest;
    endfunction

    function void clear_flags(logic [31:0] mask, longint launch, longint reply);
      for (int b = 0; b < ERR_FLAGS; b++) begin
        if (!mask[b])
          continue;
        flag_clear_reply[b] = reply;
        if (flag_event_latest[b] >= launch - ARRIVAL_CYCLES)
          flags[b] = 1'bx;
        else
          flags[b] = 1'b0;
      end
    endfunction

    function void record(logic [15:0] wave);
      last_activity = log::cycle;
      if (outstanding() >= RING_SLOTS)
        log::fail($sformatf("record 0x%04h accepted while %0d waves are outstanding", wave, outstanding()));
      if (!head_valid) begin
        head_valid = 1;
        head = wave;
        tail = wave;
      end
      ring[tail[6:0]] = wave;
      tail = tail + 16'd1;
      release_ready();
    endfunction

    function void reject(request r, int flag);
      immediate[tag_key(r.port, r.tag)] = 64'h8000_0000_0000_0000;
      raise(flag, r.accept_cycle, r.accept_cycle + ARRIVAL_CYCLES);
    endfunction

    function void arrive(request r);
      append_entry entry;
      logic [15:0] wave;
      int          slot;

      last_activity = log::cycle;
      wave = r.compare[15:0];
      slot = int'(wave[6:0]);
      if (!head_valid) begin
        reject(r, ERR_NO_HEAD);
        return;
      end
      if (16'(wave - head) >= 16'(RING_SLOTS)) begin
        reject(r, ERR_WINDOW);
        return;
      end
      if (arrived[slot]) begin
        reject(r, ERR_DUPLICATE);
        return;
      end

      entry = new();
      entry.source = r;
      entry.wave = wave;
      entry.counter = int'(r.address[4:0]);
      entry.increment = r.size ? 32'b0 : r.operand[31:0];
      entry.error_mark = r.size;
      if (r.size)
        raise(ERR_SIZE, r.accept_cycle, r.accept_cycle + ARRIVAL_CYCLES);
      arrived[slot] = 1;
      pending[slot] = entry;
      release_ready();
    endfunction

    // Releases the head while it can, and the values are checked later in this order
    function void release_ready();
      while (head_valid && release_enable && outstanding() > 0 && arrived[head[6:0]]) begin
        append_entry entry;
        entry = pending[head[6:0]];
        entry.record_mismatch = ring[head[6:0]] != head;
        arrived[head[6:0]] = 0;
        pending[head[6:0]] = null;
        released.push_back(entry);
        released_total++;
        head = head + 16'd1;
      end
      check_released();
    endfunction

    function void set_release_enable(bit enable);
      release_enable = enable;
      release_ready();
    endfunction

    function void respond(request r);
      int key;
      key = tag_key(r.port, r.tag);
      responses++;
      last_activity = log::cycle;
      if (r.data[62:32] !== 31'b0)
        log::fail($sformatf("%s: response bits 62:32 not zero, seen 0x%016h", r.describe(), r.data));
      if (immediate.exists(key)) begin
        if (r.data !== immediate[key])
          log::fail($sformatf("%s: error response expected 0x%016h seen 0x%016h",
                              r.describe(), immediate[key], r.data));
        immediate.delete(key);
        return;
      end
      observed[key] = r;
      check_released();
    endfunction

    // Checks released appends in release order as their responses come in
    function void check_released();
      while (released.size() > 0 && observed.exists(tag_key(released[0].source.port, released[0].source.tag))) begin
        append_entry entry;
        request      r;
        logic [31:0] value;
        logic [63:0] expect_data;
        int          c;

        entry = released.pop_front();
        r = observed[tag_key(entry.source.port, entry.source.tag)];
        observed.delete(tag_key(entry.source.port, entry.source.tag));
        c = entry.counter;
        value = counter[c];

        // A ring write lands before this release when its value comes back
        if (write_open[c] && r.data[31:0] === write_value[c] && value !== write_value[c]) begin
          value = write_value[c];
          write_open[c] = 0;
          write_applied[c] = 1;
        end

        expect_data = {entry.error_mark, 31'b0, value};
        if (r.data !== expect_data)
          log::fail($sformatf("%s: released wave 0x%04h expected 0x%016h seen 0x%016h",
                              r.describe(), entry.wave, expect_data, r.data));
        counter[c] = value + entry.increment;
        if (entry.record_mismatch)
          raise(ERR_RECORD, r.accept_cycle, log::cycle);
        checked_total++;

        if (write_open[c] && write_limit[c] <= checked_total) begin
          counter[c] = write_value[c];
          write_open[c] = 0;
        end
      end
    endfunction

    function bit counter_quiet(int c);
      if (write_open[c])
        return 0;
      foreach (released[i])
        if (released[i].counter == c)
          return 0;
      return 1;
    endfunction

    // A ring write is launched: from here on a release may return its value
    function void begin_write(int c, logic [31:0] value);
      write_open[c] = 1;
      write_applied[c] = 0;
      write_value[c] = value;
      write_limit[c] = 32'h7fff_ffff;
    endfunction

    // The write's reply came back, and releases not yet checked may have come before it
    function void end_write(int c, bit performed);
      int limit;
      if (!performed) begin
        if (write_applied[c])
          log::fail($sformatf("a release returned the value of a refused ring write to counter %0d", c));
        write_open[c] = 0;
        return;
      end
      if (write_applied[c])
        return;
      limit = checked_total;
      foreach (released[i])
        if (released[i].counter == c)
          limit = checked_total + i + 1;
      if (limit == checked_total) begin
        counter[c] = write_value[c];
        write_open[c] = 0;
      end else begin
        write_limit[c] = limit;
      end
    endfunction

    // Nothing moved since well before a register access was launched
    function bit quiet(longint launch);
      return released.size() == 0 && launch - last_activity >= ARRIVAL_CYCLES;
    endfunction

    function int unanswered();
      int count;
      count = released.size() + immediate.size();
      foreach (pending[s])
        if (pending[s] != null)
          count++;
      return count;
    endfunction
  endclass

  // ===========================================================================
  // Whole block
  // ===========================================================================

  class block_model;
    memory_model   memory;
    ordering_model ordering;

    request        outstanding[PORTS][int];
    int            accepted[PORTS] = '{default: 0};
    int            launch_accepted[PORTS] = '{default: 0};

    // Register state
    logic [1:0]    control;
    bit            control_open;
    logic [31:0]   requests_low[PORTS];
    logic [31:0]   requests_high[PORTS];
    logic [31:0]   requests_history[PORTS][$];
    bit            requests_unknown[PORTS];
    bit            count_open;

    function new();
      memory = new();
      ordering = new();
      reset();
    endfunction

    // Core reset: drops every request in flight
    function void reset();
      request open[$];
      open = open_list();
      foreach (open[i])
        open[i].dropped = 1;
      foreach (outstanding[p])
        outstanding[p].delete();
      memory.drop_all();
      ordering.reset();
      control = 2'b11;
      control_open = 0;
      count_open = 0;
      foreach (requests_low[p]) begin
        requests_unknown[p] = 0;
        requests_low[p] = '0;
        requests_high[p] = '0;
        requests_history[p] = {};
      end
    endfunction

    // Called once per core cycle, after the edge's transfers
    function void tick();
      for (int p = 0; p < PORTS; p++) begin
        requests_history[p].push_back(requests_low[p]);
        if (requests_history[p].size() > 8)
          void'(requests_history[p].pop_front());
      end
    endfunction

    function void accept(request r);
      accepted[r.port]++;
      if (outstanding[r.port].exists(r.tag))
        log::fail($sformatf("%s: tag still outstanding", r.describe()));
      outstanding[r.port][r.tag] = r;
      if (control[1] && !count_open) begin
        requests_low[r.port]++;
        requests_high[r.port]++;
      end else if (count_open) begin
        requests_high[r.port]++;
      end
      if (r.opcode == OP_APPEND)
        ordering.arrive(r);
      else
        memory.accept(r);
    endfunction

    function void record(logic [15:0] wave);
      ordering.record(wave);
    endfunction

    // Returns the request that the response answers, or null
    function request respond(int port, logic [7:0] tag, logic [63:0] data, longint valid_cycle);
      request r;
      if (!outstanding[port].exists(tag)) begin
        log::fail($sformatf("port %0d: response with tag 0x%02h that no outstanding request has, data 0x%016h",
                            port, tag, data));
        return null;
      end
      r = outstanding[port][tag];
      outstanding[port].delete(tag);
      r.answered = 1;
      r.data = data;
      r.valid_cycle = valid_cycle;
      if (r.opcode == OP_APPEND)
        ordering.respond(r);
      else
        memory.respond(r);
      return r;
    endfunction

    function request_list open_list();
      request_list open;
      int          tag;
      foreach (outstanding[p])
        if (outstanding[p].first(tag))
          do
            open.push_back(outstanding[p][tag]);
          while (outstanding[p].next(tag));
      return open;
    endfunction

    function int open_requests();
      int count;
      count = 0;
      foreach (outstanding[p])
        count += outstanding[p].size();
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // Register accesses
    // -------------------------------------------------------------------------

    // Expected read value and its known bits, or 0 when the read cannot be judged
    function bit read_expect(logic [6:0] index, longint launch, ref logic [31:0] value, ref logic [31:0] mask,
                             ref logic [31:0] low, ref logic [31:0] high);
      value = '0;
      mask = '1;
      low = '0;
      high = '0;
      if (index == REG_CONTROL) begin
        value = {30'b0, control};
        return !control_open;
      end
      if (index == REG_ERROR) begin
        if (!ordering.quiet(launch))
          return 0;
        for (int b = 0; b < ERR_FLAGS; b++) begin
          value[b] = ordering.flags[b] === 1'b1;
          mask[b] = ordering.flags[b] !== 1'bx;
        end
        return 1;
      end
      if (index == REG_HEAD || index == REG_TAIL) begin
        if (!ordering.quiet(launch))
          return 0;
        if (index == REG_HEAD)
          value = {ordering.head_valid, 15'b0, ordering.head};
        else
          value = {16'b0, ordering.tail};
        return 1;
      end
      if (index >= REG_COUNTER && index < REG_COUNTER + COUNTERS) begin
        int c;
        c = int'(index - REG_COUNTER);
        if (!ordering.counter_quiet(c) || !ordering.quiet(launch))
          return 0;
        value = ordering.counter[c];
        return 1;
      end
      if (index >= REG_REQUESTS && index < REG_REQUESTS + 8) begin
        int p;
        p = int'(index - REG_REQUESTS);
        low = requests_history[p].size() > 0 ? requests_history[p][0] : requests_low[p];
        high = requests_high[p];
        mask = '0;
        return !requests_unknown[p] && !count_open;
      end
      return 1;
    endfunction

    // Checks a read that the node answered with DONE
    function void read_check(logic [6:0] index, logic [31:0] seen, longint launch, logic [31:0] launch_low);
      logic [31:0] value;
      logic [31:0] mask;
      logic [31:0] low;
      logic [31:0] high;
      if (!read_expect(index, launch, value, mask, low, high)) begin
        log::unchecked++;
        log::note($sformatf("register 0x%02h read 0x%08h while its value is moving, not judged (released %0d, idle %0d cycles)",
                            index, seen, ordering.released.size(), launch - ordering.last_activity));
        return;
      end
      if (index >= REG_REQUESTS && index < REG_REQUESTS + 8) begin
        if (32'(seen - launch_low) > 32'(high - launch_low))
          log::fail($sformatf("register 0x%02h read expected 0x%08h to 0x%08h seen 0x%08h",
                              index, launch_low, high, seen));
        return;
      end
      if (((seen ^ value) & mask) != 0)
        log::fail($sformatf("register 0x%02h read expected 0x%08h (bits 0x%08h) seen 0x%08h",
                            index, value, mask, seen));
    endfunction

    // Lower bound of a REQUESTS register at a read's launch
    function logic [31:0] requests_floor(logic [6:0] index);
      int p;
      if (!(index >= REG_REQUESTS && index < REG_REQUESTS + 8))
        return '0;
      p = int'(index - REG_REQUESTS);
      return requests_history[p].size() > 0 ? requests_history[p][0] : requests_low[p];
    endfunction

    // A write is launched: values that it touches are open until its reply
    function void write_launch(logic [6:0] index, logic [31:0] data);
      launch_accepted = accepted;
      if (index == REG_CONTROL) begin
        control_open = 1;
        if (data[1] != control[1])
          count_open = 1;
      end
      if (index >= REG_COUNTER && index < REG_COUNTER + COUNTERS)
        ordering.begin_write(int'(index - REG_COUNTER), data);
    endfunction

    // The write's reply came back, and performed says whether it took effect
    function void write_reply(logic [6:0] index, logic [31:0] data, bit performed, longint launch);
      if (index == REG_CONTROL) begin
        control_open = 0;
        count_open = 0;
        if (performed) begin
          control = data[1:0];
          ordering.set_release_enable(data[0]);
        end
        return;
      end
      if (index >= REG_COUNTER && index < REG_COUNTER + COUNTERS) begin
        ordering.end_write(int'(index - REG_COUNTER), performed);
        return;
      end
      if (!performed)
        return;
      if (index == REG_ERROR) begin
        ordering.clear_flags(data, launch, log::cycle);
        return;
      end
      if (index >= REG_REQUESTS && index < REG_REQUESTS + 8) begin
        int p;
        p = int'(index - REG_REQUESTS);
        requests_unknown[p] = 0;
        requests_low[p] = data;
        requests_high[p] = data + (control[1] ? accepted[p] - launch_accepted[p] : 0);
        requests_history[p] = {};
        return;
      end
    endfunction

    // A write that may or may not have taken effect (LATE, or cut by a reset)
    function void write_maybe(logic [6:0] index, logic [31:0] data);
      if (index == REG_CONTROL) begin
        control_open = 1;
        count_open = 1;
        return;
      end
      if (index == REG_ERROR) begin
        for (int b = 0; b < ERR_FLAGS; b++)
          if (data[b])
            ordering.flags[b] = 1'bx;
        return;
      end
      if (index >= REG_REQUESTS && index < REG_REQUESTS + 8) begin
        requests_unknown[int'(index - REG_REQUESTS)] = 1;
        return;
      end
      if (index >= REG_COUNTER && index < REG_COUNTER + COUNTERS) begin
        int c;
        c = int'(index - REG_COUNTER);
        ordering.begin_write(c, data);
      end
    endfunction
  endclass

endpackage
