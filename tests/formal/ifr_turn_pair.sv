// The write buffer and its write_turn mutant on the same inputs, with their handshake outputs compared.
module ifr_turn_pair
  import ifr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              row_valid,
  input  logic [BEAT_W-1:0] row_data,
  input  logic              wbuf_read,
  output logic              has_record,
  output logic              holds_row_ready,
  output logic              holds_grant,
  output logic              holds_has_record
);

  logic              design_ready;
  logic              mutant_ready;
  logic              design_grant;
  logic              mutant_grant;
  logic              mutant_has_record;

  ifr_wbuf u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .row_valid       (row_valid),
    .row_ready       (design_ready),
    .row_data        (row_data),
    .wbuf_read       (wbuf_read),
    .wbuf_grant      (design_grant),
    .wbuf_has_record (has_record),
    .wbuf_data       ()
  );

  ifr_wbuf_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .row_valid       (row_valid),
    .row_ready       (mutant_ready),
    .row_data        (row_data),
    .wbuf_read       (wbuf_read),
    .wbuf_grant      (mutant_grant),
    .wbuf_has_record (mutant_has_record),
    .wbuf_data       ()
  );

  assign holds_row_ready = design_ready == mutant_ready;
  assign holds_grant = design_grant == mutant_grant;
  assign holds_has_record = has_record == mutant_has_record;

endmodule
