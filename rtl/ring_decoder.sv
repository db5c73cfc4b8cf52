// ===========================================================================
// ring_decoder.sv
// Register ring byte forwarding, decode and request side
// ===========================================================================

module ring_decoder #(
  parameter logic [7:0] NODE_ADDRESS = 8'h40
) (
  input  logic        rr_clk,
  input  logic        rr_rst_n,
  input  logic        rr_in_valid,
  input  logic [7:0]  rr_in_data,
  output logic        rr_out_valid,
  output logic [7:0]  rr_out_data,
  output logic        request,
  output logic        access_write,
  output logic [6:0]  access_index,
  output logic [31:0] access_data,
  input  logic        acknowledge_sync,
  input  logic        core_ready_sync,
  input  logic [31:0] read_data
);

  // Status bits
  localparam int STATUS_DONE  = 0;
  localparam int STATUS_RESET = 1;
  localparam int STATUS_BUSY  = 2;
  localparam int STATUS_LATE  = 3;

  // Access of the packet
  localparam logic [1:0] PACKET_NONE     = 2'd0;
  localparam logic [1:0] PACKET_LAUNCHED = 2'd1;
  localparam logic [1:0] PACKET_BUSY     = 2'd2;
  localparam logic [1:0] PACKET_RESET    = 2'd3;

  // Crossing states
  localparam logic [1:0] CROSSING_IDLE    = 2'd0;
  localparam logic [1:0] CROSSING_REQUEST = 2'd1;
  localparam logic [1:0] CROSSING_RELEASE = 2'd2;

  logic [1:0]  crossing;
  logic        outcome_done;
  logic        outcome_reset;
  logic [31:0] read_reply;

  // -------------------------------------------------------------------------
  // Packet position
  // -------------------------------------------------------------------------

  logic [3:0]  position;
  logic        addressed;
  logic        packet_write;
  logic [6:0]  packet_index;
  logic [23:0] write_bytes;
  logic [1:0]  packet_access;
  logic [3:0]  read_status;

  logic first_byte;
  logic own_byte;

  // The position counts the valid bytes already seen in this run of bytes.
  assign first_byte = rr_in_valid && (position == 4'd0);
  assign own_byte = rr_in_valid && addressed && (position != 4'd0);

  always_ff @(posedge rr_clk) begin
    if (!rr_rst_n || !rr_in_valid) begin
      position <= '0;
    end else if (position != 4'hf) begin
      position <= position + 4'd1;
    end
  end

  always_ff @(posedge rr_clk) begin
    if (!rr_rst_n || !rr_in_valid) begin
      addressed <= 1'b0;
    end else if (first_byte) begin
      addressed <= rr_in_data == NODE_ADDRESS;
    end
  end

  // Command and write data
  always_ff @(posedge rr_clk) begin
    if (own_byte && (position == 4'd1)) begin
      packet_write <= rr_in_data[7];
      packet_index <= rr_in_data[6:0];
    end
    if (own_byte && (position >= 4'd2) && (position <= 4'd4)) begin
      write_bytes <= {rr_in_data, write_bytes[23:8]};
    end
  end

  // -------------------------------------------------------------------------
  // Launch
  // -------------------------------------------------------------------------

  logic read_launch_byte;
  logic write_launch_byte;
  logic launch_byte;
  logic launch;

  assign read_launch_byte = own_byte && (position == 4'd1) && !rr_in_data[7];
  assign write_launch_byte = own_byte && (position == 4'd5) && packet_write;
  assign launch_byte = rr_rst_n && (read_launch_byte || write_launch_byte);
  assign launch = launch_byte && core_ready_sync && (crossing == CROSSING_IDLE);

  always_ff @(posedge rr_clk) begin
    if (!rr_rst_n || first_byte) begin
      packet_access <= PACKET_NONE;
    end else if (launch_byte) begin
      if (!core_ready_sync) begin
        packet_access <= PACKET_RESET;
      end else if (crossing != CROSSING_IDLE) begin
        packet_access <= PACKET_BUSY;
      end else begin
        packet_access <= PACKET_LAUNCHED;
      end
    end
  end

  // The access fields change only at a launch, so they hold still while the
  // request is up.
  always_ff @(posedge rr_clk) begin
    if (launch) begin
      access_write <= write_launch_byte;
      access_index <= write_launch_byte ? packet_index : rr_in_data[6:0];
      access_data <= {rr_in_data, write_bytes};
    end
  end

  // -------------------------------------------------------------------------
  // Crossing, request side
  // -------------------------------------------------------------------------

  // The crossing ignores the ring reset and finishes an open access, so that
  // a late acknowledge is never taken for a new one. A core in reset, or one
  // that has not yet seen the request low after its reset, drops the request.
  always_ff @(posedge rr_clk) begin
    if (!core_ready_sync) begin
      crossing <= CROSSING_RELEASE;
      request <= 1'b0;
    end else begin
      case (crossing)
        CROSSING_IDLE: begin
          if (launch) begin
            crossing <= CROSSING_REQUEST;
            request <= 1'b1;
          end
        end
        CROSSING_REQUEST: begin
          if (acknowledge_sync) begin
            crossing <= CROSSING_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            crossing <= CROSSING_IDLE;
          end
        end
      endcase
    end
  end

  // Outcome of the last access
  always_ff @(posedge rr_clk) begin
    if (launch) begin
      outcome_done <= 1'b0;
      outcome_reset <= 1'b0;
    end else if (crossing == CROSSING_REQUEST) begin
      if (!core_ready_sync) begin
        outcome_reset <= 1'b1;
      end else if (acknowledge_sync) begin
        outcome_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge rr_clk) begin
    if (core_ready_sync && acknowledge_sync && (crossing == CROSSING_REQUEST)) begin
      read_reply <= read_data;
    end
  end

  // -------------------------------------------------------------------------
  // Reply
  // -------------------------------------------------------------------------

  logic       read_reply_byte;
  logic       read_data_byte;
  logic       status_byte;
  logic       reply_done;
  logic [3:0] status_now;
  logic [1:0] data_lane;
  logic [7:0] forward_byte;

  // Both reply slots are five bytes after their launch byte
  assign read_reply_byte = own_byte && !packet_write && (position == 4'd6);
  assign read_data_byte = own_byte && !packet_write && (position >= 4'd6) && (position <= 4'd9);
  assign status_byte = own_byte && (position == 4'd10);
  assign data_lane = 2'(position - 4'd6);

  always_comb begin
    status_now = '0;
    case (packet_access)
      PACKET_LAUNCHED: begin
        status_now[STATUS_DONE] = outcome_done;
        status_now[STATUS_RESET] = outcome_reset;
        status_now[STATUS_LATE] = !outcome_done && !outcome_reset;
      end
      PACKET_BUSY: begin
        status_now[STATUS_BUSY] = 1'b1;
      end
      PACKET_RESET: begin
        status_now[STATUS_RESET] = 1'b1;
      end
      default: begin
        status_now = '0;
      end
    endcase
  end

  // A read takes its status at its first data byte
  always_ff @(posedge rr_clk) begin
    if (!rr_rst_n) begin
      read_status <= '0;
    end else if (read_reply_byte) begin
      read_status <= status_now;
    end
  end

  assign reply_done = read_reply_byte ? status_now[STATUS_DONE] : read_status[STATUS_DONE];

  always_comb begin
    forward_byte = rr_in_data;
    if (read_data_byte && reply_done) begin
      forward_byte = read_reply[8*data_lane +: 8];
    end
    if (status_byte) begin
      forward_byte = {4'd0, packet_write ? status_now : read_status};
    end
  end

  // Forwarding
  always_ff @(posedge rr_clk) begin
    if (!rr_rst_n || !rr_in_valid) begin
      rr_out_valid <= 1'b0;
      rr_out_data <= '0;
    end else begin
      rr_out_valid <= 1'b1;
      rr_out_data <= forward_byte;
    end
  end

endmodule
