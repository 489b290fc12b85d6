// The pacer and its allowance mutant on the same inputs, with the relations between the two that the proof asserts.
module ifr_allowance_pair (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pace_enable,
  input  logic [7:0] pace_rate,
  input  logic [7:0] pace_burst,
  input  logic [5:0] pace_fq_threshold,
  input  logic [9:0] pace_lat_threshold,
  input  logic [5:0] pace_fq_level,
  input  logic [9:0] pace_latency,
  input  logic       resuming,
  input  logic [1:0] line_want,
  output logic       holds_allow,
  output logic       holds_stall,
  output logic       holds_trim,
  output logic       holds_levels,
  output logic       holds_trims,
  output logic       holds_tokens,
  output logic       holds_token_allow
);

  logic [1:0] design_allow;
  logic [1:0] mutant_allow;
  logic       design_stall;
  logic       mutant_stall;
  logic       design_trim;
  logic       mutant_trim;

  ifr_pacer u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .pace_enable        (pace_enable),
    .pace_rate          (pace_rate),
    .pace_burst         (pace_burst),
    .pace_fq_threshold  (pace_fq_threshold),
    .pace_lat_threshold (pace_lat_threshold),
    .pace_fq_level      (pace_fq_level),
    .pace_latency       (pace_latency),
    .resuming           (resuming),
    .line_want          (line_want),
    .line_allow         (design_allow),
    .pace_stall_q       (design_stall),
    .trim_q             (design_trim)
  );

  ifr_pacer_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .pace_enable        (pace_enable),
    .pace_rate          (pace_rate),
    .pace_burst         (pace_burst),
    .pace_fq_threshold  (pace_fq_threshold),
    .pace_lat_threshold (pace_lat_threshold),
    .pace_fq_level      (pace_fq_level),
    .pace_latency       (pace_latency),
    .resuming           (resuming),
    .line_want          (line_want),
    .line_allow         (mutant_allow),
    .pace_stall_q       (mutant_stall),
    .trim_q             (mutant_trim)
  );

  // RELATIONS
  // The mutant may show 3 where the design shows 2, and must agree everywhere else.
  assign holds_allow = design_allow == mutant_allow || (design_allow == 2'd2 && mutant_allow == 2'd3);
  assign holds_stall = design_stall == mutant_stall;
  assign holds_trim = design_trim == mutant_trim;
  assign holds_levels = u_design.fq_level_q == u_mutant.fq_level_q && u_design.latency_q == u_mutant.latency_q;
  assign holds_trims = u_design.fq_trim == u_mutant.fq_trim && u_design.latency_trim == u_mutant.latency_trim;
  assign holds_tokens = u_design.tokens == u_mutant.tokens;
  assign holds_token_allow = u_design.token_allow == u_mutant.token_allow
                          || (u_design.token_allow == 2'd2 && u_mutant.token_allow == 2'd3);

endmodule
