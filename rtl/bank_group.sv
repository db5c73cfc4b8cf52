// ===========================================================================
// bank_group.sv
// Bank group partition: queues, crossbars and banks
// ===========================================================================

module bank_group
  import data_share_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,
  input  logic [7:0]    req_valid,
  input  logic [1223:0] req_data,
  output logic [7:0]    req_credit,
  output logic [7:0]    rsp_valid,
  output logic [575:0]  rsp_data
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROW_BITS  = 11 - BANK_BITS;

  // The word interleave is defined for four and eight banks only
  if (BANKS != 4 && BANKS != 8) begin : size_check
    $error("bank_group: BANKS must be 4 or 8");
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis, which connects these ports
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Port queues
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                 head_valid;
  logic [PORTS-1:0][GREQ_WIDTH-1:0] head_data;
  logic [PORTS-1:0]                 pop;

  for (genvar p = 0; p < PORTS; p++) begin : ports
    port_queue #(
      .WIDTH (GREQ_WIDTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (req_valid[p]),
      .push_data  (req_data[GREQ_WIDTH*p +: GREQ_WIDTH]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .credit     (req_credit[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Request crossbar
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                bank_busy;
  logic [BANKS-1:0][ROW_BITS-1:0]  bank_busy_row;
  logic [BANKS-1:0]                bank_grant;
  logic [BANKS-1:0][PORTS-1:0]     bank_port;
  logic [BANKS-1:0][ROW_BITS-1:0]  bank_row;
  logic [BANKS-1:0][3:0]           bank_opcode;
  logic [BANKS-1:0]                bank_size;
  logic [BANKS-1:0][7:0]           bank_tag;
  logic [BANKS-1:0]                bank_half;
  logic [BANKS-1:0][63:0]          bank_operand;
  logic [BANKS-1:0][63:0]          bank_compare;

  request_crossbar #(
    .BANKS    (BANKS),
    .ROW_BITS (ROW_BITS)
  ) u_request_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .bank_busy     (bank_busy),
    .bank_busy_row (bank_busy_row),
    .bank_grant    (bank_grant),
    .bank_port     (bank_port),
    .bank_row      (bank_row),
    .bank_opcode   (bank_opcode),
    .bank_size     (bank_size),
    .bank_tag      (bank_tag),
    .bank_half     (bank_half),
    .bank_operand  (bank_operand),
    .bank_compare  (bank_compare),
    .pop           (pop)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]            response_valid;
  logic [BANKS-1:0][PORTS-1:0] response_port;
  logic [BANKS-1:0][7:0]       response_tag;
  logic [BANKS-1:0][63:0]      response_data;

  for (genvar b = 0; b < BANKS; b++) begin : banks
    bank #(
      .ROW_BITS (ROW_BITS)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .grant           (bank_grant[b]),
      .request_port    (bank_port[b]),
      .request_row     (bank_row[b]),
      .request_opcode  (bank_opcode[b]),
      .request_size    (bank_size[b]),
      .request_tag     (bank_tag[b]),
      .request_half    (bank_half[b]),
      .request_operand (bank_operand[b]),
      .request_compare (bank_compare[b]),
      .busy            (bank_busy[b]),
      .busy_row        (bank_busy_row[b]),
      .response_valid  (response_valid[b]),
      .response_port   (response_port[b]),
      .response_tag    (response_tag[b]),
      .response_data   (response_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Response crossbar
  // ---------------------------------------------------------------------------

  response_crossbar #(
    .BANKS (BANKS)
  ) u_response_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_valid (response_valid),
    .bank_port  (response_port),
    .bank_tag   (response_tag),
    .bank_data  (response_data),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data)
  );

endmodule
