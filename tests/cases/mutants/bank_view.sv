// ===========================================================================
// bank_view.sv
// Bank 6 of group 0 as its group drives it
// ===========================================================================

// Top of the proof of mutant 101. The bank takes its reset through the
// synchronizer and copy of the top, and the eight queues of group 0 take
// that reset too, with push and pop free. Their entries are boxed, and push
// data is tied off because it reaches the entries alone. A grant reaches
// the bank and its busy is read only while a queue holds a head, as the
// lemma of group0_heads.patch proves of group 0. The response crossbar
// takes response data only with its valid, so the data is shown masked.
module bank_view
  import data_share_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [PORTS-1:0]    push,
  input  logic [PORTS-1:0]    pop,
  input  logic                grant,
  input  logic [PORTS-1:0]    request_port,
  input  logic [7:0]          request_row,
  input  logic [3:0]          request_opcode,
  input  logic                request_size,
  input  logic [7:0]          request_tag,
  input  logic                request_half,
  input  logic [63:0]         request_operand,
  input  logic [63:0]         request_compare,
  output logic [PORTS-1:0]    head_valid,
  output logic [PORTS-1:0]    credit,
  output logic                busy,
  output logic [7:0]          busy_row,
  output logic                response_valid,
  output logic [PORTS-1:0]    response_port,
  output logic [7:0]          response_tag,
  output logic [63:0]         response_data
);

  logic        core_rst_n;
  logic        bank_rst_n;
  logic        busy_word;
  logic [63:0] data;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_copy u_reset_copy (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (bank_rst_n)
  );

  for (genvar p = 0; p < PORTS; p++) begin : ports
    port_queue #(
      .WIDTH (GREQ_WIDTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (bank_rst_n),
      .scan_en    (scan_en),
      .push       (push[p]),
      .push_data  ('0),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_data  (),
      .credit     (credit[p])
    );
  end

  bank_apart #(
    .ROW_BITS (8)
  ) u_bank (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .grant           (grant && (|head_valid)),
    .request_port    (request_port),
    .request_row     (request_row),
    .request_opcode  (request_opcode),
    .request_size    (request_size),
    .request_tag     (request_tag),
    .request_half    (request_half),
    .request_operand (request_operand),
    .request_compare (request_compare),
    .busy            (busy_word),
    .busy_row        (busy_row),
    .response_valid  (response_valid),
    .response_port   (response_port),
    .response_tag    (response_tag),
    .response_data   (data)
  );

  assign busy = busy_word && (|head_valid);
  assign response_data = response_valid ? data : '0;

endmodule
