// ===========================================================================
// request_crossbar.sv
// Queue heads to banks, one arbiter per bank
// ===========================================================================

module request_crossbar
  import data_share_pkg::*;
#(
  parameter int BANKS    = 8,
  parameter int ROW_BITS = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [PORTS-1:0]                   head_valid,
  input  logic [PORTS-1:0][GREQ_WIDTH-1:0]   head_data,
  input  logic [BANKS-1:0]                   bank_busy,
  input  logic [BANKS-1:0][ROW_BITS-1:0]     bank_busy_row,
  output logic [BANKS-1:0]                   bank_grant,
  output logic [BANKS-1:0][PORTS-1:0]        bank_port,
  output logic [BANKS-1:0][ROW_BITS-1:0]     bank_row,
  output logic [BANKS-1:0][3:0]              bank_opcode,
  output logic [BANKS-1:0]                   bank_size,
  output logic [BANKS-1:0][7:0]              bank_tag,
  output logic [BANKS-1:0]                   bank_half,
  output logic [BANKS-1:0][63:0]             bank_operand,
  output logic [BANKS-1:0][63:0]             bank_compare,
  output logic [PORTS-1:0]                   pop
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [PORTS-1:0][BANK_BITS-1:0] head_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]  head_row;
  logic [BANKS-1:0][PORTS-1:0]     granted;

  // Head address split
  // The word field holds byte address bits 15:5. Its low bits pick the
  // bank and the rest form the row, which takes bit 7 too with four banks.
  for (genvar p = 0; p < PORTS; p++) begin : heads
    logic [10:0] word;

    assign word = head_data[p][GREQ_WORD_LSB +: 11];
    assign head_bank[p] = word[BANK_BITS-1:0];

    if (BANK_BITS == 3) begin : row_eight
      assign head_row[p] = word[10:3];
    end else begin : row_paired
      assign head_row[p] = {word[2:BANK_BITS], word[10:3]};
    end
  end

  // Arbiters and data select
  for (genvar b = 0; b < BANKS; b++) begin : banks
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] same_word;

    for (genvar p = 0; p < PORTS; p++) begin : match
      assign request[p] = head_valid[p] && (head_bank[p] == b);
      assign same_word[p] = head_row[p] == bank_busy_row[b];
    end

    bank_arbiter #(
      .PORTS (PORTS)
    ) u_arbiter (
      .clk       (clk),
      .rst_n     (rst_n),
      .request   (request),
      .same_word (same_word),
      .busy      (bank_busy[b]),
      .choice    (bank_port[b]),
      .grant     (bank_grant[b])
    );

    assign granted[b] = bank_grant[b] ? bank_port[b] : '0;

    // The fields follow the choice rather than the grant, to keep the
    // write-back test off these wide selects.
    always_comb begin
      bank_row[b] = '0;
      bank_opcode[b] = '0;
      bank_size[b] = 1'b0;
      bank_tag[b] = '0;
      bank_half[b] = 1'b0;
      bank_operand[b] = '0;
      bank_compare[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (bank_port[b][p]) begin
          bank_row[b] |= head_row[p];
          bank_opcode[b] |= head_data[p][GREQ_OPCODE_LSB +: 4];
          bank_size[b] |= head_data[p][GREQ_SIZE_BIT];
          bank_tag[b] |= head_data[p][GREQ_TAG_LSB +: 8];
          bank_half[b] |= head_data[p][GREQ_HALF_BIT];
          bank_operand[b] |= head_data[p][GREQ_OPERAND_LSB +: 64];
          bank_compare[b] |= head_data[p][GREQ_COMPARE_LSB +: 64];
        end
      end
    end
  end

  // Dequeue
  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop |= granted[b];
    end
  end

endmodule
