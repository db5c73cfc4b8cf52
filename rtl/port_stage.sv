// ===========================================================================
// port_stage.sv
// Requester port register, target decode and issue
// ===========================================================================

module port_stage
  import data_share_pkg::*;
#(
  parameter int APPEND_WIDTH     = 62,
  parameter int NEAR_CREDITS     = 3,
  parameter int CORRIDOR_CREDITS = 4,
  parameter int RESPONSE_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Requester port
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [REQ_WIDTH-1:0]    req_data,

  // Issue, one-hot over the groups and the ordering unit
  output logic [GROUPS:0]         launch,
  output logic [GREQ_WIDTH-1:0]   group_request,
  output logic [APPEND_WIDTH-1:0] append_request,

  // Returns
  input  logic [GROUPS:0]         credit,
  input  logic                    response_free,

  output logic                    request_fire
);

  localparam int TARGETS       = GROUPS + 1;
  localparam int ORDER         = GROUPS;
  localparam int CREDIT_BITS   = $clog2(CORRIDOR_CREDITS + 1);
  localparam int RESPONSE_BITS = $clog2(RESPONSE_ENTRIES + 1);

  logic reset;

  assign reset = !rst_n;

  // ---------------------------------------------------------------------------
  // Pin decode
  // ---------------------------------------------------------------------------

  logic [3:0]         in_opcode;
  logic [15:0]        in_address;
  logic [TARGETS-1:0] in_target;

  assign in_opcode = req_data[REQ_OPCODE_LSB +: 4];
  assign in_address = req_data[REQ_ADDRESS_LSB +: 16];

  // Byte address bits [4:3] are word address bits [1:0]
  assign in_target = (in_opcode == OP_APPEND) ? TARGETS'(1 << ORDER) : (TARGETS'(1) << in_address[4:3]);

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  logic               ready;
  logic               accept;
  logic               gated_clk;
  logic               held_valid;
  logic [TARGETS-1:0] held_target;
  logic [3:0]         held_opcode;
  logic               held_size;
  logic [7:0]         held_tag;
  logic [15:0]        held_address;
  logic [63:0]        held_operand;
  logic [63:0]        held_compare;

  assign accept = req_valid && ready;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held_target <= in_target;
    held_opcode <= in_opcode;
    held_size <= req_data[REQ_SIZE_BIT];
    held_tag <= req_data[REQ_TAG_LSB +: 8];
    held_address <= in_address;
    held_operand <= req_data[REQ_OPERAND_LSB +: 64];
    held_compare <= req_data[REQ_COMPARE_LSB +: 64];
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic                                issue;
  logic [TARGETS-1:0]                  issue_ok;
  logic [TARGETS-1:0][CREDIT_BITS-1:0] free_count;
  logic [RESPONSE_BITS-1:0]            response_count;

  // A group request also needs a free response entry. An ordered append
  // takes its entry at release, inside the ordering unit.
  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      issue_ok[t] = (free_count[t] != '0) && ((t == ORDER) || (response_count != '0));
    end
  end

  assign issue = held_valid && (|(held_target & issue_ok));
  assign launch = issue ? held_target : '0;

  // ---------------------------------------------------------------------------
  // Credits and response entries
  // ---------------------------------------------------------------------------

  logic [TARGETS-1:0][CREDIT_BITS-1:0] free_count_next;
  logic [TARGETS-1:0]                  issue_ok_next;
  logic [RESPONSE_BITS-1:0]            response_count_next;
  logic                                held_valid_next;
  logic                                ready_new;
  logic                                ready_kept;

  assign response_count_next = response_count + RESPONSE_BITS'(response_free) - RESPONSE_BITS'(issue && !held_target[ORDER]);

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      free_count_next[t] = free_count[t] + CREDIT_BITS'(credit[t]) - CREDIT_BITS'(launch[t]);
      issue_ok_next[t] = (free_count_next[t] != '0) && ((t == ORDER) || (response_count_next != '0));
    end
  end

  // req_ready is registered from the state of the next cycle, so it never
  // follows req_valid combinationally and still lets a request in behind
  // one that issues in the same cycle. The pins decide only the last
  // select, because they arrive late.
  assign held_valid_next = accept || (held_valid && !issue);
  assign ready_new = |(in_target & issue_ok_next);
  assign ready_kept = !(held_valid && !issue) || (|(held_target & issue_ok_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      // Empty with every credit after reset. The top holds req_ready low at
      // its pin until this stage's reset has ended.
      ready <= 1'b1;
      request_fire <= 1'b0;
      response_count <= RESPONSE_BITS'(RESPONSE_ENTRIES);
      // u_group3 and the ordering unit lie behind the corridor stage
      for (int t = 0; t < TARGETS; t++) begin
        free_count[t] <= CREDIT_BITS'((t >= GROUPS - 1) ? CORRIDOR_CREDITS : NEAR_CREDITS);
      end
    end else begin
      held_valid <= held_valid_next;
      ready <= accept ? ready_new : ready_kept;
      request_fire <= accept;
      response_count <= response_count_next;
      free_count <= free_count_next;
    end
  end

  assign req_ready = ready;

  // ---------------------------------------------------------------------------
  // Request formats
  // ---------------------------------------------------------------------------

  // Group request
  assign group_request[GREQ_OPCODE_LSB +: 4] = held_opcode;
  assign group_request[GREQ_SIZE_BIT] = held_size;
  assign group_request[GREQ_TAG_LSB +: 8] = held_tag;
  assign group_request[GREQ_HALF_BIT] = held_address[2];
  assign group_request[GREQ_WORD_LSB +: 11] = held_address[15:5];
  assign group_request[GREQ_OPERAND_LSB +: 64] = held_operand;
  assign group_request[GREQ_COMPARE_LSB +: 64] = held_compare;

  // Ordered append: size, tag, counter index, wave ID and increment
  assign append_request[0] = held_size;
  assign append_request[8:1] = held_tag;
  assign append_request[13:9] = held_address[4:0];
  assign append_request[29:14] = held_compare[15:0];
  assign append_request[61:30] = held_operand[31:0];

endmodule
