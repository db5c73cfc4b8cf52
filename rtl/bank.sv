// ===========================================================================
// bank.sv
// One bank: memory, atomic pipeline and forward
// ===========================================================================

module bank
  import data_share_pkg::*;
#(
  parameter int ROW_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                grant,
  input  logic [PORTS-1:0]    request_port,
  input  logic [ROW_BITS-1:0] request_row,
  input  logic [3:0]          request_opcode,
  input  logic                request_size,
  input  logic [7:0]          request_tag,
  input  logic                request_half,
  input  logic [63:0]         request_operand,
  input  logic [63:0]         request_compare,
  output logic                busy,
  output logic [ROW_BITS-1:0] busy_row,
  output logic                response_valid,
  output logic [PORTS-1:0]    response_port,
  output logic [7:0]          response_tag,
  output logic [63:0]         response_data
);

  logic reset;
  logic gated_clk;

  assign reset = !rst_n;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic is_store;
  logic is_store_wide;
  logic is_load;
  logic is_signed;
  logic [63:0] operand_aligned;
  logic [63:0] compare_aligned;

  assign is_store = request_opcode == OP_STORE;
  assign is_store_wide = is_store && request_size;
  assign is_signed = (request_opcode == OP_SMIN) || (request_opcode == OP_SMAX);

  // Codes 13 to 15 and 0 leave the word as it is
  assign is_load = (request_opcode == OP_LOAD) || (request_opcode > OP_CAS);

  // A 32-bit operand is copied to both halves, and the active half takes it
  assign operand_aligned = request_size ? request_operand : {2{request_operand[31:0]}};
  assign compare_aligned = request_size ? request_compare : {2{request_compare[31:0]}};

  // ---------------------------------------------------------------------------
  // Operation stage, loaded at the grant edge
  // ---------------------------------------------------------------------------

  logic                stage_valid;
  logic                stage_forward;
  logic                stage_write;
  logic [PORTS-1:0]    stage_port;
  logic [ROW_BITS-1:0] stage_row;
  logic [7:0]          stage_tag;
  logic                stage_wide;
  logic                stage_half;
  logic                stage_zero_response;
  logic                stage_active_low;
  logic                stage_active_high;
  logic                stage_signed_low;
  logic                stage_signed_high;
  logic                stage_replace;
  logic                stage_add;
  logic                stage_increment;
  logic                stage_min;
  logic                stage_max;
  logic                stage_and;
  logic                stage_or;
  logic                stage_xor;
  logic                stage_swap;
  logic [63:0]         stage_operand;
  logic [63:0]         stage_compare;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= grant;
    end
  end

  // A grant in the write-back cycle is always on the same word, and it
  // takes the result register instead of a read. It then writes back
  // itself unless it is a load.
  always_ff @(posedge gated_clk) begin
    stage_forward <= busy;
    stage_write <= !is_load && (busy || !is_store_wide);
    stage_port <= request_port;
    stage_row <= request_row;
    stage_tag <= request_tag;
    stage_wide <= request_size;
    stage_half <= request_half;
    stage_zero_response <= is_store;
    stage_active_low <= !is_load && (request_size || !request_half);
    stage_active_high <= !is_load && (request_size || request_half);
    stage_signed_low <= is_signed && !request_size;
    stage_signed_high <= is_signed;
    stage_replace <= is_store || (request_opcode == OP_XCHG);
    stage_add <= request_opcode == OP_ADD;
    stage_increment <= request_opcode == OP_INC;
    stage_min <= (request_opcode == OP_SMIN) || (request_opcode == OP_UMIN);
    stage_max <= (request_opcode == OP_SMAX) || (request_opcode == OP_UMAX);
    stage_and <= request_opcode == OP_AND;
    stage_or <= request_opcode == OP_OR;
    stage_xor <= request_opcode == OP_XOR;
    stage_swap <= request_opcode == OP_CAS;
    stage_operand <= operand_aligned;
    stage_compare <= compare_aligned;
  end

  assign busy = stage_valid && stage_write;
  assign busy_row = stage_row;

  // ---------------------------------------------------------------------------
  // Clock gate and memory
  // ---------------------------------------------------------------------------

  // The enable keeps the clock for the cycle after a grant, which is the
  // write-back of an atomic and the load of its response and result.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (grant || stage_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic                ram_enable;
  logic                ram_write;
  logic [ROW_BITS-1:0] ram_row;
  logic [63:0]         read_data;
  logic [63:0]         write_data;

  // No access while in reset, so the contents survive it
  assign ram_enable = (grant || busy) && !reset;
  assign ram_write = busy || is_store_wide;
  assign ram_row = busy ? stage_row : request_row;

  bank_ram #(
    .ROW_BITS (ROW_BITS)
  ) u_ram (
    .clk        (gated_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .row        (ram_row),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Read-modify-write
  // ---------------------------------------------------------------------------

  logic [63:0] result;
  logic [63:0] old_value;

  assign old_value = stage_forward ? result : read_data;

  bank_alu u_alu (
    .old_value        (old_value),
    .operand          (stage_operand),
    .compare          (stage_compare),
    .store_value      (request_operand),
    .write_back       (busy),
    .wide             (stage_wide),
    .active_low       (stage_active_low),
    .active_high      (stage_active_high),
    .signed_low       (stage_signed_low),
    .signed_high      (stage_signed_high),
    .op_replace       (stage_replace),
    .op_add           (stage_add),
    .op_increment     (stage_increment),
    .op_min           (stage_min),
    .op_max           (stage_max),
    .op_and           (stage_and),
    .op_or            (stage_or),
    .op_xor           (stage_xor),
    .op_swap          (stage_swap),
    .write_data       (write_data)
  );

  // ---------------------------------------------------------------------------
  // Result and response
  // ---------------------------------------------------------------------------

  logic [63:0] response_value;

  always_comb begin
    if (stage_zero_response) begin
      response_value = '0;
    end else if (stage_wide) begin
      response_value = old_value;
    end else if (stage_half) begin
      response_value = {32'd0, old_value[63:32]};
    end else begin
      response_value = {32'd0, old_value[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= stage_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    result <= write_data;
    response_port <= stage_port;
    response_tag <= stage_tag;
    response_data <= response_value;
  end

endmodule
