// ===========================================================================
// reset_tb.sv
// Four-state reset test of a gate-level netlist
// ===========================================================================

`timescale 1ns / 1ps

module reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 32;

  logic clk = 1'b0;
  logic rr_clk = 1'b0;
  logic rst_n = 1'b0;

  // The register ring clock runs apart from the core clock
  always #0.5 clk = !clk;
  always #0.65 rr_clk = !rr_clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

`ifdef DATA_SHARE
  wire [7:0] req_ready;
  wire [7:0] rsp_valid;
  wire       disp_ready;
  wire       rr_out_valid;

  data_share dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     ('0),
    .req_ready     (req_ready),
    .req_data      ('0),
    .rsp_valid     (rsp_valid),
    .rsp_ready     ('1),
    .rsp_data      (),
    .disp_valid    (1'b0),
    .disp_ready    (disp_ready),
    .disp_wave_id  ('0),
    .rr_clk        (rr_clk),
    .rr_rst_n      (rst_n),
    .rr_in_valid   (1'b0),
    .rr_in_data    ('0),
    .rr_out_valid  (rr_out_valid),
    .rr_out_data   (),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .scan_part_in  ('0),
    .scan_part_out ()
  );

  localparam int CONTROLS = 4;
  wire [7:0] control [CONTROLS] = '{req_ready, rsp_valid, {7'b0, disp_ready}, {7'b0, rr_out_valid}};
  localparam string NAMES [CONTROLS] = '{"req_ready", "rsp_valid", "disp_ready", "rr_out_valid"};
  localparam int WIDTHS [CONTROLS] = '{8, 8, 1, 1};
`else
  wire [7:0] req_credit;
  wire [7:0] rsp_valid;

  bank_group dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .req_valid  ('0),
    .req_data   ('0),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   ()
  );

  localparam int CONTROLS = 2;
  wire [7:0] control [CONTROLS] = '{req_credit, rsp_valid};
  localparam string NAMES [CONTROLS] = '{"req_credit", "rsp_valid"};
  localparam int WIDTHS [CONTROLS] = '{8, 8};
`endif

  // ---------------------------------------------------------------------------
  // Reset, then idle
  // ---------------------------------------------------------------------------

  // First clock after the release at which each output bit was X, or -1
  int first_x [CONTROLS][8];

  initial begin
    int failures;

    foreach (first_x[signal, bit_index]) first_x[signal][bit_index] = -1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Sampled at each falling edge, from the release on
    for (int cycle = 0; cycle <= IDLE_CYCLES; cycle++) begin
      for (int signal = 0; signal < CONTROLS; signal++) begin
        for (int bit_index = 0; bit_index < WIDTHS[signal]; bit_index++) begin
          if ($isunknown(control[signal][bit_index]) && first_x[signal][bit_index] < 0) begin
            first_x[signal][bit_index] = cycle;
          end
        end
      end
      @(negedge clk);
    end

    failures = 0;
    for (int signal = 0; signal < CONTROLS; signal++) begin
      automatic string unknown = "";
      for (int bit_index = 0; bit_index < WIDTHS[signal]; bit_index++) begin
        if (first_x[signal][bit_index] >= 0) begin
          unknown = {unknown, $sformatf(" bit %0d from clock %0d", bit_index, first_x[signal][bit_index])};
        end
      end
      if (unknown == "") begin
        $display("PASS reset %s known from the release through %0d idle clocks", NAMES[signal], IDLE_CYCLES);
      end else begin
        failures++;
        $display("FAIL reset %s X after the release:%s", NAMES[signal], unknown);
      end
    end

    if (failures != 0) $error("%0d of %0d control outputs were X after reset", failures, CONTROLS);
    $finish;
  end

endmodule
