// ===========================================================================
// scan_shift_tb.sv
// Scan shift test of a stitched netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // The level's own chains, then those of the hardened groups
`ifdef DATA_SHARE
  localparam int CHAINS = 8 + 64;
`else
  localparam int CHAINS = 16;
`endif
  localparam int WINDOW = 64;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;

  always #0.5 clk = !clk;

`ifdef DATA_SHARE
  // Both clocks shift with one waveform; chain 7 holds the rr_clk flops only
  data_share dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .req_valid     ('0),
    .req_ready     (),
    .req_data      ('0),
    .rsp_valid     (),
    .rsp_ready     ('0),
    .rsp_data      (),
    .disp_valid    (1'b0),
    .disp_ready    (),
    .disp_wave_id  ('0),
    .rr_clk        (clk),
    .rr_rst_n      (1'b1),
    .rr_in_valid   (1'b0),
    .rr_in_data    ('0),
    .rr_out_valid  (),
    .rr_out_data   (),
    .scan_en       (1'b1),
    .scan_in       (chain_in[7:0]),
    .scan_out      (chain_out[7:0]),
    .scan_part_in  (chain_in[CHAINS-1:8]),
    .scan_part_out (chain_out[CHAINS-1:8])
  );
`else
  bank_group dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (chain_in),
    .scan_out   (chain_out),
    .req_valid  ('0),
    .req_data   ('0),
    .req_credit (),
    .rsp_valid  (),
    .rsp_data   ()
  );
`endif

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  int unsigned expected [CHAINS];
  bit          shifted_in  [CHAINS][];
  logic        shifted_out [CHAINS][];
  int          cycles;

  // Every SDFH has only QN, so each flop inverts: a chain of L flops gives
  // back the input of L clocks before, inverted when L is odd.
  function automatic int measure(int chain, bit inverted);
    for (int length = 1; length + WINDOW <= cycles; length++) begin
      automatic bit polarity = length[0] ^ inverted;
      automatic int t = length;
      while (t < cycles && shifted_out[chain][t] === (shifted_in[chain][t - length] ^ polarity)) t++;
      if (t == cycles) return length;
    end
    return 0;
  endfunction

  function automatic string chain_name(int chain);
`ifdef DATA_SHARE
    if (chain >= 8) return $sformatf("scan_part_in[%0d]", chain - 8);
`endif
    return $sformatf("scan_in[%0d]", chain);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and judge
  // ---------------------------------------------------------------------------

  initial begin
    string plan;
    int    longest;
    int    failures;

    // Plan
    if (!$value$plusargs("plan=%s", plan)) $fatal(1, "no +plan= given");
    expected = '{default: 0};
    $readmemh(plan, expected);
    longest = 0;
    foreach (expected[chain]) begin
      if (expected[chain] == 0) $fatal(1, "%s gives no length for %s", plan, chain_name(chain));
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = longest + longest / 4 + 2 * WINDOW;
    foreach (shifted_in[chain]) begin
      shifted_in[chain] = new[cycles];
      shifted_out[chain] = new[cycles];
    end

    // Random streams, sampled and changed at the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][t] = chain_out[chain];
        shifted_in[chain][t] = 1'($urandom);
        chain_in[chain] = shifted_in[chain][t];
      end
    end

    // One line a chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int    length = measure(chain, 1'b0);
      automatic int    inverted = measure(chain, 1'b1);
      automatic string name = chain_name(chain);
      if (length == int'(expected[chain])) begin
        $display("PASS scan_chain %s length %0d, pattern shifted out", name, length);
      end else begin
        failures++;
        if (length != 0) begin
          $display("FAIL scan_chain %s length %0d, expected %0d", name, length, expected[chain]);
        end else if (inverted != 0) begin
          $display("FAIL scan_chain %s pattern comes out inverted after %0d flops", name, inverted);
        end else begin
          $display("FAIL scan_chain %s no shifted pattern within %0d clocks, expected length %0d",
                   name, cycles - WINDOW, expected[chain]);
        end
      end
    end

    if (failures != 0) $error("%0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
