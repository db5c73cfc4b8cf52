// ===========================================================================
// response_merge.sv
// Response buffer and five-way merge of one port
// ===========================================================================

module response_merge
  import data_share_pkg::*;
#(
  parameter int RESPONSE_ENTRIES = 8,
  parameter int ORDERED_ENTRIES  = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Groups 0 to 3, then the ordering unit
  input  logic [GROUPS:0]                  arrival_valid,
  input  logic [GROUPS:0][RSP_WIDTH-1:0]   arrival_data,

  // Requester port
  output logic                             rsp_valid,
  input  logic                             rsp_ready,
  output logic [RSP_WIDTH-1:0]             rsp_data,

  // Entries freed, one cycle after the event
  output logic                             response_free,
  output logic                             order_done
);

  localparam int SOURCES    = GROUPS + 1;
  localparam int ORDER      = GROUPS;

  // A group response gives up its reserved entry when it moves to the
  // output register, so the buffer holds every entry and the output
  // register comes on top. An ordered response keeps its entry until it
  // is taken.
  localparam int DEPTH      = RESPONSE_ENTRIES + ORDERED_ENTRIES;
  localparam int LANES      = SOURCES;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WORD_WIDTH = RSP_WIDTH + 1;

  if (DEPTH % LANES != 0) begin : depth_check
    $error("response_merge: the buffer must fill whole lanes");
  end

  logic reset;

  assign reset = !rst_n;

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------

  // head and tail are one-hot over the entries. tail_lane repeats the lane
  // of the tail in a register of its own, which keeps a wide OR off the
  // lane selects. A word is the response with its ordered mark on top.
  logic [DEPTH-1:0][WORD_WIDTH-1:0] entry;
  logic [DEPTH-1:0]                 head;
  logic [DEPTH-1:0]                 tail;
  logic [LANES-1:0]                 tail_lane;
  logic [COUNT_BITS-1:0]            count;
  logic                             out_valid;
  logic [WORD_WIDTH-1:0]            out_word;

  logic [SOURCES-1:0][WORD_WIDTH-1:0] arrival_word;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      arrival_word[i] = {i == ORDER, arrival_data[i]};
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival order
  // ---------------------------------------------------------------------------

  // rank[i] is one-hot over the number of arrivals from sources below i,
  // total one-hot over the number of all arrivals, and beyond[d] is set
  // when more than d arrive.
  logic [SOURCES-1:0][SOURCES-1:0] rank;
  logic [SOURCES:0]                total;
  logic [SOURCES-1:0]              beyond;
  logic [COUNT_BITS-1:0]           arrivals;

  always_comb begin
    total = (SOURCES + 1)'(1);
    beyond = '0;
    arrivals = '0;
    for (int i = 0; i < SOURCES; i++) begin
      rank[i] = total[SOURCES-1:0];
      if (arrival_valid[i]) begin
        total = total << 1;
        beyond = {beyond[SOURCES-2:0], 1'b1};
        arrivals = arrivals + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write lanes
  // ---------------------------------------------------------------------------

  // Arrivals are written from the tail on in source order, also the one
  // that goes straight to the output register, which keeps the write side
  // free of rsp_ready. Entry j sits in lane j mod LANES. A cycle brings at
  // most LANES arrivals to consecutive entries, so each lane takes at most
  // one and needs a single data mux for all of its entries.
  logic [LANES-1:0][SOURCES-1:0]    lane_select;
  logic [LANES-1:0][WORD_WIDTH-1:0] lane_word;
  logic [DEPTH-1:0]                 write_enable;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[l] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        lane_select[l][i] = 1'b0;
        for (int r = 0; r < SOURCES; r++) begin
          lane_select[l][i] = lane_select[l][i] || (rank[i][r] && tail_lane[(l - r + LANES) % LANES]);
        end
        lane_select[l][i] = lane_select[l][i] && arrival_valid[i];
        lane_word[l] = lane_word[l] | ({WORD_WIDTH{lane_select[l][i]}} & arrival_word[i]);
      end
    end
  end

  // Entry j is written when it lies less than the number of arrivals past the tail
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      write_enable[j] = 1'b0;
      for (int d = 0; d < SOURCES; d++) begin
        write_enable[j] = write_enable[j] || (tail[(j - d + DEPTH) % DEPTH] && beyond[d]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic                  take;
  logic                  out_free;
  logic                  pop;
  logic [WORD_WIDTH-1:0] first_word;
  logic [WORD_WIDTH-1:0] head_word;
  logic [WORD_WIDTH-1:0] next_word;

  assign take = out_valid && rsp_ready;
  assign out_free = !out_valid || take;
  assign pop = out_free && ((count != '0) || (arrival_valid != '0));

  // The first arrival in source order, taken when the buffer is empty
  always_comb begin
    logic seen;
    seen = 1'b0;
    first_word = '0;
    for (int i = 0; i < SOURCES; i++) begin
      first_word = first_word | ({WORD_WIDTH{arrival_valid[i] && !seen}} & arrival_word[i]);
      seen = seen || arrival_valid[i];
    end
  end

  always_comb begin
    head_word = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head_word = head_word | ({WORD_WIDTH{head[j]}} & entry[j]);
    end
  end

  assign next_word = (count != '0) ? head_word : first_word;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]      tail_next;
  logic [LANES-1:0]      tail_lane_next;
  logic [COUNT_BITS-1:0] count_arrived;

  // rsp_ready arrives late and decides pop, so pop selects between two sums
  // that are ready before it
  assign count_arrived = count + arrivals;

  always_comb begin
    tail_next = '0;
    tail_lane_next = '0;
    for (int d = 0; d <= SOURCES; d++) begin
      for (int j = 0; j < DEPTH; j++) begin
        tail_next[j] = tail_next[j] || (total[d] && tail[(j - d + DEPTH) % DEPTH]);
      end
      for (int l = 0; l < LANES; l++) begin
        tail_lane_next[l] = tail_lane_next[l] || (total[d] && tail_lane[(l - d + 2 * LANES) % LANES]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      tail_lane <= LANES'(1);
      count <= '0;
      out_valid <= 1'b0;
      response_free <= 1'b0;
      order_done <= 1'b0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      tail <= tail_next;
      tail_lane <= tail_lane_next;
      count <= pop ? count_arrived - COUNT_BITS'(1) : count_arrived;
      if (out_free) begin
        out_valid <= pop;
      end
      response_free <= pop && !next_word[RSP_WIDTH];
      order_done <= take && out_word[RSP_WIDTH];
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer, one clock gate per entry and one on the output register
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < DEPTH; j++) begin : entries
    logic                  gated_clk;
    logic [WORD_WIDTH-1:0] word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable[j] || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= lane_word[j % LANES];
    end

    assign entry[j] = word;
  end

  logic out_clk;

  clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (pop || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= next_word;
  end

  assign rsp_valid = out_valid;
  assign rsp_data = out_word[RSP_WIDTH-1:0];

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
      assert (32'(count) + 32'(arrivals) <= DEPTH)
        else $error("response_merge: buffer overflow");
    end
  end
`endif

endmodule
