// ===========================================================================
// ring_registers.sv
// Register ring registers and acknowledge side
// ===========================================================================

module ring_registers
  import data_share_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_sync,
  input  logic        core_ready_seen,
  input  logic        access_write,
  input  logic [6:0]  access_index,
  input  logic [31:0] access_data,
  output logic        acknowledge,
  output logic        core_ready,
  output logic [31:0] read_data,
  input  logic [7:0]  request_fire,
  input  logic [4:0]  error_set,
  output logic        release_enable,
  output logic        counter_write,
  output logic [4:0]  counter_index,
  output logic [31:0] counter_wdata,
  input  logic [31:0] counter_rdata,
  input  logic [15:0] head_id,
  input  logic        head_valid,
  input  logic [15:0] tail_id
);

  // Register indexes
  localparam logic [6:0] INDEX_CONTROL = 7'h00;
  localparam logic [6:0] INDEX_ERROR   = 7'h01;
  localparam logic [6:0] INDEX_HEAD    = 7'h02;
  localparam logic [6:0] INDEX_TAIL    = 7'h03;

  logic reset;

  assign reset = !rst_n;

  // -------------------------------------------------------------------------
  // Crossing, acknowledge side
  // -------------------------------------------------------------------------

  logic access;

  // After a reset the core waits to see the request low, so that a request
  // raised before the reset is never performed. It also waits until the ring
  // side's copy of core_ready, synchronized back, reads low. Otherwise a
  // short reset is still on its way to the ring side when the core performs
  // the next access, and that access would be ended with RESET.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else if (!request_sync && !core_ready_seen) begin
      core_ready <= 1'b1;
    end
  end

  assign access = core_ready && request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------

  logic       write;
  logic       requests_select;
  logic [2:0] requests_port;

  assign write = access && access_write;
  assign requests_select = access_index[6:3] == 4'b0001;
  assign requests_port = access_index[2:0];

  // Counters live in the ordering unit
  assign counter_index = access_index[4:0];
  assign counter_wdata = access_data;
  assign counter_write = write && (access_index[6:5] == 2'b01);

  // -------------------------------------------------------------------------
  // CONTROL and ERROR
  // -------------------------------------------------------------------------

  logic [1:0] control;
  logic [4:0] error;

  assign release_enable = control[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= 2'b11;
    end else if (write && (access_index == INDEX_CONTROL)) begin
      control <= access_data[1:0];
    end
  end

  // A new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else if (write && (access_index == INDEX_ERROR)) begin
      error <= (error & ~access_data[4:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // -------------------------------------------------------------------------
  // REQUESTS0-7
  // -------------------------------------------------------------------------

  logic [31:0] requests [PORTS];

  // A ring write wins over a request in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < PORTS; p++) begin
        requests[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (write && requests_select && (requests_port == 3'(p))) begin
          requests[p] <= access_data;
        end else if (control[1] && request_fire[p]) begin
          requests[p] <= requests[p] + 32'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        gated_clk;

  always_comb begin
    read_value = '0;
    if (access_index == INDEX_CONTROL) begin
      read_value[1:0] = control;
    end
    if (access_index == INDEX_ERROR) begin
      read_value[4:0] = error;
    end
    if (access_index == INDEX_HEAD) begin
      read_value = {head_valid, 15'd0, head_id};
    end
    if (access_index == INDEX_TAIL) begin
      read_value = {16'd0, tail_id};
    end
    if (requests_select) begin
      read_value = requests[requests_port];
    end
    if (access_index[6:5] == 2'b01) begin
      read_value = counter_rdata;
    end
  end

  // Loaded by accesses only, so that a core reset leaves the value of the
  // last read in place while the ring side may still take it
  clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    read_data <= read_value;
  end

endmodule
