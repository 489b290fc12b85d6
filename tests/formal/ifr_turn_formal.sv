// Formal top that runs the write buffer and its write_turn mutant from free inputs after a reset.
module ifr_turn_formal (
  input logic clk,
  input logic rst_n,
  input logic wbuf_read
);

  logic has_record;
  logic row_ready;
  logic grant;
  logic record;

  // Every port that is not named here is a free input.
  ifr_turn_pair u_pair (
    .clk              (clk),
    .rst_n            (rst_n),
    .wbuf_read        (wbuf_read),
    .has_record       (has_record),
    .holds_row_ready  (row_ready),
    .holds_grant      (grant),
    .holds_has_record (record)
  );

  // ASSUMPTIONS
  // rst_n is low in the first cycle, and the link side asks for a row only while a record is held, as it does for
  // a record's first row.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!wbuf_read || has_record);
  end

  // MUTANT AGAINST THE DESIGN
  always_comb begin
    if (started) begin
      a_row_ready: assert (row_ready);
      a_grant: assert (grant);
      a_has_record: assert (record);
    end
  end

endmodule
