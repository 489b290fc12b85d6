// The expander as the design drives it, and with an allowance of 2 read as 3 whenever relax is set.
module ifr_allowance_design
  import ifr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              cancel,
  input  logic              rec_valid,
  output logic              rec_ready,
  input  logic              rec_last,
  input  logic [BEAT_W-1:0] rec_data,
  input  logic [1:0]        line_allow,
  input  logic              relax,
  output logic [1:0]        line_want,
  output logic              want_in_range,
  input  logic [1:0]        lane_free,
  output logic [1:0]        lane_push,
  output logic [LINE_W-1:0] lane0_addr,
  output logic [LINE_W-1:0] lane1_addr,
  output logic [1:0]        lane_l1i,
  output logic              expand_idle
);

  ifr_expand u_expand (.*);

  assign want_in_range = line_want != 2'd3;

endmodule

module ifr_allowance_relaxed
  import ifr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              cancel,
  input  logic              rec_valid,
  output logic              rec_ready,
  input  logic              rec_last,
  input  logic [BEAT_W-1:0] rec_data,
  input  logic [1:0]        line_allow,
  input  logic              relax,
  output logic [1:0]        line_want,
  output logic              want_in_range,
  input  logic [1:0]        lane_free,
  output logic [1:0]        lane_push,
  output logic [LINE_W-1:0] lane0_addr,
  output logic [LINE_W-1:0] lane1_addr,
  output logic [1:0]        lane_l1i,
  output logic              expand_idle
);

  logic [1:0] allow_seen;

  assign allow_seen = (line_allow == 2'd2 && relax) ? 2'd3 : line_allow;

  ifr_expand u_expand (.line_allow(allow_seen), .*);

  // Compared with the design's flag, so the miter also proves that line_want never reads 3.
  assign want_in_range = 1'b1;

endmodule
