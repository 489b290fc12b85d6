// Formal top that checks in every state of the memory interface that a load of a gated queue place opens its gate.
module ifr_mem_if_gates_formal (
  input logic clk
);

  logic queue0_from_queue1;
  logic queue0_from_port;
  logic fill_enable;
  logic queue1_from_port;
  logic reading;

  // Every port that is not named here is a free input or an unused output, and every register is cut free.
  ifr_mem_if u_mem_if (
    .clk                (clk),
    .queue0_from_queue1 (queue0_from_queue1),
    .queue0_from_port   (queue0_from_port),
    .fill_enable        (fill_enable),
    .queue1_from_port   (queue1_from_port),
    .reading            (reading)
  );

  // PROPERTIES
  always_comb begin
    a_fill_clocked: assert (!(queue0_from_queue1 || queue0_from_port) || fill_enable);
    a_queue1_clocked: assert (!queue1_from_port || reading);
  end

endmodule
