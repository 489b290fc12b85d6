// Formal top that runs the pacer and its allowance mutant from free inputs after a reset.
module ifr_allowance_formal (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] line_want
);

  logic allow;
  logic stall;
  logic trim;
  logic levels;
  logic trims;
  logic tokens;
  logic token_allow;

  // Every port that is not named here is a free input.
  ifr_allowance_pair u_pair (
    .clk               (clk),
    .rst_n             (rst_n),
    .line_want         (line_want),
    .holds_allow       (allow),
    .holds_stall       (stall),
    .holds_trim        (trim),
    .holds_levels      (levels),
    .holds_trims       (trims),
    .holds_tokens      (tokens),
    .holds_token_allow (token_allow)
  );

  // ASSUMPTIONS
  // The expander never asks for three lines, which the expander task proves.
  always_comb begin
    assume (line_want != 2'd3);
  end

  // Both copies start from the same state once a reset has acted.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // MUTANT AGAINST THE DESIGN
  always_comb begin
    if (started) begin
      a_allow: assert (allow);
      a_stall: assert (stall);
      a_trim: assert (trim);
    end
  end

  // STATE
  always_comb begin
    if (started) begin
      a_levels: assert (levels);
      a_trims: assert (trims);
      a_tokens: assert (tokens);
      a_token_allow: assert (token_allow);
    end
  end

endmodule
