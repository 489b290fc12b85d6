// Formal top that runs the engine from free inputs in functional mode after a reset, with the clear_set shadow.
module ifr_clear_formal (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode
);

  // RESULTS OF THE CHECKER
  logic busy;
  logic low_bits;
  logic tag_read;
  logic same_address;
  logic clear_phase;
  logic clear_order;
  logic quiet;
  logic settled;

  // Every port that is not named here is a free input or an unused output.
  ifr_engine u_engine (
    .clk                                  (clk),
    .rst_n                                (rst_n),
    .scan_en                              (scan_en),
    .test_mode                            (test_mode),
    .\u_clear_check.holds_busy            (busy),
    .\u_clear_check.holds_low_bits        (low_bits),
    .\u_clear_check.holds_tag_read        (tag_read),
    .\u_clear_check.holds_same_address    (same_address),
    .\u_clear_check.holds_clear_phase     (clear_phase),
    .\u_clear_check.holds_clear_order     (clear_order),
    .\u_clear_check.holds_quiet           (quiet),
    .\u_clear_check.holds_settled         (settled)
  );

  // ASSUMPTIONS
  // rst_n is low in the first three cycles, which lets it through the synchronizer.
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
    if (cycle != 2'd3) begin
      assume (!rst_n);
    end
  end

  // MUTANT AGAINST THE DESIGN
  always_comb begin
    a_busy: assert (busy);
    a_low_bits: assert (low_bits);
    a_tag_read: assert (tag_read);
    a_same_address: assert (same_address);
  end

  // STRENGTHENING INVARIANTS
  always_comb begin
    a_clear_phase: assert (clear_phase);
    a_clear_order: assert (clear_order);
    a_quiet: assert (quiet);
    a_settled: assert (settled);
  end

endmodule
