// ===========================================================================
// port_view.sv
// Port stage as the staging registers read it
// ===========================================================================

// Top of the proof of mutant 11, with the sizes that the top gives every
// port stage. The staging registers and the corridor stage load the request
// formats in reset and with their own launch bit. The lemma of
// stage_mask.patch and its readers' lemmas show that the loads in reset can
// be masked, so the formats are shown masked by the launch.
module port_view
  import data_share_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_WIDTH-1:0]  req_data,
  output logic [GROUPS:0]       launch,
  output logic [GREQ_WIDTH-1:0] group_request,
  output logic [61:0]           append_request,
  input  logic [GROUPS:0]       credit,
  input  logic                  response_free,
  output logic                  request_fire
);

  logic [GREQ_WIDTH-1:0] group_word;
  logic [61:0]           append_word;

  port_stage #(
    .APPEND_WIDTH     (62),
    .NEAR_CREDITS     (3),
    .CORRIDOR_CREDITS (4),
    .RESPONSE_ENTRIES (8)
  ) u_port_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .launch         (launch),
    .group_request  (group_word),
    .append_request (append_word),
    .credit         (credit),
    .response_free  (response_free),
    .request_fire   (request_fire)
  );

  assign group_request = (|launch[GROUPS-1:0]) ? group_word : '0;
  assign append_request = launch[GROUPS] ? append_word : '0;

endmodule
