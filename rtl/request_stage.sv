// ===========================================================================
// request_stage.sv
// Eight held request registers with downstream credits
// ===========================================================================

module request_stage
  import data_share_pkg::*;
#(
  parameter int WIDTH   = GREQ_WIDTH,
  parameter int CREDITS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             load,
  input  logic [PORTS-1:0][WIDTH-1:0]  load_data,
  input  logic [PORTS-1:0]             credit,
  output logic [PORTS-1:0]             forward,
  output logic [PORTS-1:0][WIDTH-1:0]  forward_data
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [PORTS-1:0]                 held;
  logic [PORTS-1:0][COUNT_BITS-1:0] free_count;
  logic [PORTS-1:0]                 held_next;
  logic [PORTS-1:0][COUNT_BITS-1:0] free_count_next;

  // ---------------------------------------------------------------------------
  // Occupancy and credits
  // ---------------------------------------------------------------------------

  // free_count holds the free buffers behind this register. The sender
  // counts this register as well, so a load never meets a held entry that
  // cannot move on.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      held_next[p] = load[p] || (held[p] && !forward[p]);
      free_count_next[p] = free_count[p] + COUNT_BITS'(credit[p]) - COUNT_BITS'(forward[p]);
    end
  end

  // forward is registered as held and a free buffer behind, so that the
  // next stage sees a plain register output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      free_count <= {PORTS{COUNT_BITS'(CREDITS)}};
      forward <= '0;
    end else begin
      held <= held_next;
      free_count <= free_count_next;
      for (int p = 0; p < PORTS; p++) begin
        forward[p] <= held_next[p] && (free_count_next[p] != '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data, one clock gate per port
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : ports
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= load_data[p];
    end

    assign forward_data[p] = data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks start once a reset has been seen, since the state is
  // arbitrary before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (!(load[p] && held[p] && !forward[p]))
          else $error("request_stage: port %0d loaded over a held request", p);
        assert (!(credit[p] && (free_count[p] == COUNT_BITS'(CREDITS))))
          else $error("request_stage: port %0d credit beyond %0d", p, CREDITS);
      end
    end
  end
`endif

endmodule
