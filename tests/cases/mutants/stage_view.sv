// ===========================================================================
// stage_view.sv
// Staging registers as the next stage reads them
// ===========================================================================

// Top of the staging lemma, with the four sizes that the top builds. Each
// reader takes forward data only with forward, so the data is shown masked
// by it.
module stage_view
  import data_share_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [3:0][PORTS-1:0]                  load,
  input  logic [1:0][PORTS-1:0][GREQ_WIDTH-1:0]  group_load_data,
  input  logic [1:0][PORTS-1:0][61:0]            append_load_data,
  input  logic [3:0][PORTS-1:0]                  credit,
  output logic [3:0][PORTS-1:0]                  forward,
  output logic [1:0][PORTS-1:0][GREQ_WIDTH-1:0]  group_forward_data,
  output logic [1:0][PORTS-1:0][61:0]            append_forward_data
);

  logic [1:0][PORTS-1:0][GREQ_WIDTH-1:0] group_data;
  logic [1:0][PORTS-1:0][61:0]           append_data;

  // Sizes
  for (genvar s = 0; s < 2; s++) begin : sizes
    request_stage #(
      .WIDTH   (GREQ_WIDTH),
      .CREDITS (2 + s)
    ) u_group_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .load         (load[s]),
      .load_data    (group_load_data[s]),
      .credit       (credit[s]),
      .forward      (forward[s]),
      .forward_data (group_data[s])
    );

    request_stage #(
      .WIDTH   (62),
      .CREDITS (2 + s)
    ) u_append_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .load         (load[2 + s]),
      .load_data    (append_load_data[s]),
      .credit       (credit[2 + s]),
      .forward      (forward[2 + s]),
      .forward_data (append_data[s])
    );

    for (genvar p = 0; p < PORTS; p++) begin : ports
      assign group_forward_data[s][p] = forward[s][p] ? group_data[s][p] : '0;
      assign append_forward_data[s][p] = forward[2 + s][p] ? append_data[s][p] : '0;
    end
  end

endmodule
