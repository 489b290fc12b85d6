// Formal top that checks in every state of the read buffer that a load of the second place opens its gate.
module ifr_rbuf_gates_formal (
  input logic clk
);

  logic in_valid;
  logic spare_valid;
  logic head_load;
  logic spare_enable;

  // Every port that is not named here is a free input or an unused output, and every register is cut free.
  ifr_rbuf u_rbuf (
    .clk          (clk),
    .in_valid     (in_valid),
    .spare_valid  (spare_valid),
    .head_load    (head_load),
    .spare_enable (spare_enable)
  );

  // PROPERTY
  always_comb begin
    a_spare_clocked: assert (!(in_valid && (spare_valid || !head_load)) || spare_enable);
  end

endmodule
