// ===========================================================================
// data_share_bench.sv
// Random source and ring packet records of the testbench
// ===========================================================================

package data_share_bench;

  // ===========================================================================
  // Random source
  // ===========================================================================

  // Kept in the bench, so that every simulator draws the same stimulus
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'b0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ===========================================================================
  // Register ring packet
  // ===========================================================================

  class ring_packet;
    logic [7:0]  bytes[$];
    bit          node = 0;
    bit          write = 0;
    logic [6:0]  index = '0;
    logic [31:0] write_data = '0;

    // Status codes that the reply may carry, or zero to derive them
    logic [7:0]  allowed = '0;
    bit          judge = 0;

    // Results
    bit          launched = 0;
    bit          finished = 0;
    bit          aborted = 0;
    longint      launch_cycle = 0;
    realtime     launch_time = 0.0;
    realtime     reply_time = 0.0;
    logic [31:0] launch_floor = '0;
    logic [7:0]  status = '0;
    logic [31:0] read_data = '0;
    logic [7:0]  reply[$];

    function void node_access(logic [7:0] address, bit is_write, logic [6:0] register_index, logic [31:0] data);
      logic [7:0] command;
      command = {is_write, register_index};
      node = 1;
      write = is_write;
      index = register_index;
      write_data = data;
      judge = 1;
      bytes = {address, command, data[7:0], data[15:8], data[23:16], data[31:24],
               8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    endfunction

    function string describe();
      if (!node)
        return $sformatf("foreign packet of %0d bytes", bytes.size());
      return $sformatf("ring %0s of register 0x%02h%0s", write ? "write" : "read", index,
                       write ? $sformatf(" data 0x%08h", write_data) : "");
    endfunction
  endclass

endpackage
