// ===========================================================================
// bank_arbiter.sv
// Round-robin bank arbiter with write-back hold
// ===========================================================================

module bank_arbiter #(
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  input  logic [PORTS-1:0] same_word,
  input  logic             busy,
  output logic [PORTS-1:0] choice,
  output logic             grant
);

  logic [PORTS-1:0] priority_mask;
  logic [PORTS-1:0] masked_request;
  logic [PORTS-1:0] masked_first;
  logic [PORTS-1:0] any_first;
  logic [PORTS-1:0] granted;
  logic [PORTS-1:0] above_granted;

  assign masked_request = request & priority_mask;

  // First request from the pointer on, else the first overall
  always_comb begin
    logic masked_seen;
    logic any_seen;
    masked_seen = 1'b0;
    any_seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      masked_first[p] = masked_request[p] && !masked_seen;
      any_first[p] = request[p] && !any_seen;
      masked_seen = masked_seen || masked_request[p];
      any_seen = any_seen || request[p];
    end
  end

  assign choice = (|masked_request) ? masked_first : any_first;

  // In the write-back cycle only the same word can go, and the pointer
  // stays when the choice falls elsewhere, so a hot word cannot starve
  // the other ports of this bank.
  assign grant = (|request) && (!busy || (|(choice & same_word)));
  assign granted = grant ? choice : '0;

  // Pointer, kept as the mask of ports after the last grant
  always_comb begin
    logic granted_seen;
    granted_seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      above_granted[p] = granted_seen;
      granted_seen = granted_seen || granted[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (grant) begin
      priority_mask <= above_granted;
    end
  end

endmodule
