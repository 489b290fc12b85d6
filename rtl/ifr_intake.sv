// Walk port registers, lane ready and end-of-walk tracking.
module ifr_intake
  import ifr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // WALK LANE 0, L2
  input  logic                          walk_l2_valid,
  output logic                          walk_l2_ready,
  input  logic                          walk_l2_line_valid,
  input  logic                          walk_l2_last,
  input  logic [LINE_W-1:0]             walk_l2_addr,
  input  logic [AGE_W-1:0]              walk_l2_age,

  // WALK LANE 1, L1I
  input  logic                          walk_l1i_valid,
  output logic                          walk_l1i_ready,
  input  logic                          walk_l1i_line_valid,
  input  logic                          walk_l1i_last,
  input  logic [LINE_W-1:0]             walk_l1i_addr,
  input  logic [AGE_W-1:0]              walk_l1i_age,

  // CONTROL
  input  logic                          save_start,
  input  logic                          walk_open,
  output logic                          walk_done,
  output logic [1:0]                    lines_q,

  // INTAKE REGISTER
  output logic [1:0]                    line_valid,
  output logic [1:0][REGION_W-1:0]      line_region,
  output logic [1:0][5:0]               line_index,
  output logic [1:0][AGE_W-1:0]         line_age,
  input  logic [2:0][1:0]               free_slots,    // [new regions] read slots left for new lines
  input  logic [1:0]                    new_region     // [lane] the line starts an update
);

  // LANE VIEW OF THE PORTS
  logic [1:0]              offer;
  logic [1:0]              offer_line;
  logic [1:0]              offer_last;
  logic [1:0][LINE_W-1:0]  offer_addr;
  logic [1:0][AGE_W-1:0]   offer_age;

  assign offer = {walk_l1i_valid, walk_l2_valid};
  assign offer_line = {walk_l1i_line_valid, walk_l2_line_valid};
  assign offer_last = {walk_l1i_last, walk_l2_last};
  assign offer_addr = {walk_l1i_addr, walk_l2_addr};
  assign offer_age = {walk_l1i_age, walk_l2_age};

  // LANE READY
  // Ready has to see how many lines now in the intake register start new
  // updates, which is known late in the cycle. Both lanes' ready is formed
  // for each count from registers, and the count only picks one. With one
  // slot free the lanes take turns.
  logic [1:0]      ended;
  logic [1:0]      open_lane;
  logic            turn;              // lane given a single free slot
  logic [2:0][1:0] ready_by_count;    // [new regions][lane]
  logic [2:0]      count_is;          // one-hot count of new regions
  logic [1:0]      ready;
  logic [1:0]      take;
  logic            single;

  assign open_lane = {walk_open & ~ended[1], walk_open & ~ended[0]};

  always_comb begin
    for (int count = 0; count < 3; count++) begin
      ready_by_count[count][0] = open_lane[0] & (free_slots[count][1] |
                                 (free_slots[count][0] & (~open_lane[1] | ~turn)));
      ready_by_count[count][1] = open_lane[1] & (free_slots[count][1] |
                                 (free_slots[count][0] & (~open_lane[0] | turn)));
    end
  end

  assign count_is[0] = ~new_region[0] & ~new_region[1];
  assign count_is[1] = new_region[0] ^ new_region[1];
  assign count_is[2] = new_region[0] & new_region[1];

  assign ready = ({2{count_is[0]}} & ready_by_count[0]) |
                 ({2{count_is[1]}} & ready_by_count[1]) |
                 ({2{count_is[2]}} & ready_by_count[2]);
  assign single = |(count_is & {free_slots[2] == 2'd1, free_slots[1] == 2'd1, free_slots[0] == 2'd1});
  assign take = offer & ready;

  assign walk_l2_ready = ready[0];
  assign walk_l1i_ready = ready[1];

  // END OF WALK AND TURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= 2'b00;
      turn <= 1'b0;
      line_valid <= 2'b00;
    end else begin
      // A lane may end its walk in the save_start cycle itself
      ended <= (save_start ? 2'b00 : ended) | (take & offer_last);
      if (single && (&open_lane)) begin
        turn <= ~turn;
      end
      line_valid <= take & offer_line;
    end
  end

  assign walk_done = &ended;
  assign lines_q = {&line_valid, ^line_valid};

  // INTAKE DATA
  logic data_clk;

  ifr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (walk_open),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (take[lane]) begin
        line_region[lane] <= offer_addr[lane][LINE_W-1:6];
        line_index[lane] <= offer_addr[lane][5:0];
        line_age[lane] <= offer_age[lane];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      a_free_range: assert ((free_slots[0] != 2'd3) && (free_slots[1] != 2'd3) && (free_slots[2] != 2'd3));
    end
  end

endmodule
