// Expands resume records into line prefetches, up to two lines per cycle.
module ifr_expand
  import ifr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              cancel,

  // RECORD BEATS
  input  logic              rec_valid,
  output logic              rec_ready,
  input  logic              rec_last,
  input  logic [BEAT_W-1:0] rec_data,

  // PACER
  input  logic [1:0]        line_allow,
  output logic [1:0]        line_want,

  // PREFETCH PORT
  input  logic [1:0]        lane_free,
  output logic [1:0]        lane_push,
  output logic [LINE_W-1:0] lane0_addr,
  output logic [LINE_W-1:0] lane1_addr,
  output logic [1:0]        lane_l1i,

  output logic              expand_idle
);

  localparam int LINES = MAP_W / 2;
  localparam int INDEX_W = $clog2(LINES);
  localparam int COUNT_W = INDEX_W + 1;       // 0 to 64 lines
  localparam int BODY_W = RECORD_W - 8;       // a record without its header byte
  localparam int HEAD_W = BEAT_W - 8;         // body bits in the first beat

  // MAP HELPERS
  function automatic logic [LINES-1:0] lines_present(input logic [ENTRY_W-1:0] entry);
    for (int i = 0; i < LINES; i++) begin
      lines_present[i] = entry[REGION_W + 2 * i] || entry[REGION_W + 2 * i + 1];
    end
  endfunction

  function automatic logic [LINES-1:0] lines_l1i(input logic [ENTRY_W-1:0] entry);
    for (int i = 0; i < LINES; i++) begin
      lines_l1i[i] = entry[REGION_W + 2 * i + 1];
    end
  endfunction

  // balanced adder tree
  function automatic logic [COUNT_W-1:0] line_count(input logic [LINES-1:0] lines);
    logic [COUNT_W-1:0] partial [LINES];
    for (int i = 0; i < LINES; i++) begin
      partial[i] = COUNT_W'(lines[i]);
    end
    for (int width = LINES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        partial[i] = partial[2 * i] + partial[2 * i + 1];
      end
    end
    return partial[0];
  endfunction

  // bit i: some line below line i is present, by a parallel prefix six stages deep
  function automatic logic [LINES-1:0] any_below(input logic [LINES-1:0] lines);
    logic [LINES-1:0] any;
    any = lines << 1;
    for (int step = 1; step < LINES; step = step * 2) begin
      any = any | (any << step);
    end
    return any;
  endfunction

  // bit i: two or more lines below line i
  function automatic logic [LINES-1:0] two_below(input logic [LINES-1:0] lines);
    logic [LINES-1:0] any;
    logic [LINES-1:0] two;
    any = lines << 1;
    two = '0;
    for (int step = 1; step < LINES; step = step * 2) begin
      two = two | (two << step) | (any & (any << step));
      any = any | (any << step);
    end
    return two;
  endfunction

  // PICKING LINES
  // The two lowest lines are found by groups of eight, so that the second index settles about as early as
  // the first instead of after a second search.
  localparam int GROUP = 8;
  localparam int GROUPS = LINES / GROUP;
  localparam int GROUP_W = $clog2(GROUP);

  typedef struct packed {
    logic [INDEX_W-1:0] first_index;
    logic               first_l1i;
    logic [INDEX_W-1:0] second_index;
    logic               second_l1i;
  } pick_t;

  function automatic logic [GROUP_W-1:0] group_index(input logic [GROUP-1:0] one_hot);
    group_index = '0;
    for (int i = 0; i < GROUP; i++) begin
      if (one_hot[i]) begin
        group_index = group_index | GROUP_W'(i);
      end
    end
  endfunction

  function automatic logic [GROUP-1:0] group_lowest(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] lower;
    lower[0] = 1'b0;
    for (int i = 1; i < GROUP; i++) begin
      lower[i] = lower[i - 1] || bits[i - 1];
    end
    return bits & ~lower;
  endfunction

  function automatic pick_t pick_two(input logic [LINES-1:0] present, input logic [LINES-1:0] l1i);
    logic [GROUPS-1:0]  group_any;
    logic [GROUPS-1:0]  group_two;
    logic [GROUP_W-1:0] group_first [GROUPS];
    logic [GROUP_W-1:0] group_second [GROUPS];
    logic [GROUPS-1:0]  group_first_l1i;
    logic [GROUPS-1:0]  group_second_l1i;
    logic [GROUPS-1:0]  any_before;
    logic [GROUPS-1:0]  two_before;
    pick_t              pick;

    // within each group
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP-1:0] bits;
      logic [GROUP-1:0] lowest;
      logic [GROUP-1:0] second;

      bits = present[GROUP * g +: GROUP];
      lowest = group_lowest(bits);
      second = group_lowest(bits & ~lowest);
      group_any[g] = |bits;
      group_two[g] = |second;
      group_first[g] = group_index(lowest);
      group_second[g] = group_index(second);
      group_first_l1i[g] = |(lowest & l1i[GROUP * g +: GROUP]);
      group_second_l1i[g] = |(second & l1i[GROUP * g +: GROUP]);
    end

    // across groups
    any_before[0] = 1'b0;
    two_before[0] = 1'b0;
    for (int g = 1; g < GROUPS; g++) begin
      two_before[g] = two_before[g - 1] || group_two[g - 1] || (any_before[g - 1] && group_any[g - 1]);
      any_before[g] = any_before[g - 1] || group_any[g - 1];
    end

    pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g] && !any_before[g]) begin
        pick.first_index = pick.first_index | {GROUP_W'(g), group_first[g]};
        pick.first_l1i = pick.first_l1i || group_first_l1i[g];
      end
      if (!two_before[g] && !any_before[g] && group_two[g]) begin
        pick.second_index = pick.second_index | {GROUP_W'(g), group_second[g]};
        pick.second_l1i = pick.second_l1i || group_second_l1i[g];
      end
      if (!two_before[g] && any_before[g] && group_any[g]) begin
        pick.second_index = pick.second_index | {GROUP_W'(g), group_first[g]};
        pick.second_l1i = pick.second_l1i || group_first_l1i[g];
      end
    end
    return pick;
  endfunction

  function automatic logic [INDEX_W:0] pick_one(input logic [LINES-1:0] present, input logic [LINES-1:0] l1i);
    logic [INDEX_W-1:0] index;
    logic               target;
    logic               any_before;
    index = '0;
    target = 1'b0;
    any_before = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP-1:0] lowest;
      lowest = group_lowest(present[GROUP * g +: GROUP]);
      if (lowest != '0 && !any_before) begin
        index = index | {GROUP_W'(g), group_index(lowest)};
        target = target || |(lowest & l1i[GROUP * g +: GROUP]);
      end
      any_before = any_before || lowest != '0;
    end
    return {index, target};
  endfunction

  // RECORD STAGE
  logic                 stage_low;       // first beat held
  logic                 stage_full;      // both beats held
  logic                 stage_opened;    // first entry already opened
  logic [1:0]           stage_count;
  logic [HEAD_W-1:0]    stage_head;      // record bits 255:8
  logic [BEAT_W-1:0]    stage_tail;      // record bits 511:256
  logic [BODY_W-1:0]    stage_body;
  logic [ENTRY_W-1:0]   stage_entry [ENTRIES_PER_RECORD];
  logic [COUNT_W-1:0]   stage_lines [ENTRIES_PER_RECORD];

  // CURRENT RECORD
  logic [1:0]           current_next;    // first entry not yet opened
  logic [1:0]           current_left;    // entries not yet opened
  logic [BODY_W-1:0]    current_body;
  logic [COUNT_W-1:0]   current_lines [ENTRIES_PER_RECORD];
  logic [ENTRY_W-1:0]   current_entry [ENTRIES_PER_RECORD];

  // OPEN ENTRIES
  // A line count of zero marks an empty place, also for an entry whose map arrived empty.
  logic [COUNT_W-1:0]   open_lines [2];
  logic [LINES-1:0]     open_present [2];
  logic [LINES-1:0]     open_l1i [2];
  logic [REGION_W-1:0]  open_region [2];

  assign stage_body = {stage_tail, stage_head};

  for (genvar k = 0; k < ENTRIES_PER_RECORD; k++) begin : g_entry
    assign stage_entry[k] = stage_body[ENTRY_W * k +: ENTRY_W];
    assign stage_lines[k] = line_count(lines_present(stage_entry[k]));
    assign current_entry[k] = current_body[ENTRY_W * k +: ENTRY_W];
  end

  // BEAT INTAKE
  // Ready comes from flops only. The stage takes a first beat in the cycle in which it hands its record on.
  logic head_load;
  logic tail_load;
  logic hand_on;

  assign hand_on = stage_full && current_left == 2'd0;
  assign rec_ready = stage_low || !stage_full || current_left == 2'd0;
  assign head_load = rec_valid && rec_ready && !rec_last;
  assign tail_load = rec_valid && rec_last && stage_low;

  logic head_clk;
  logic tail_clk;
  logic current_clk;

  ifr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  ifr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_mode),
    .gated_clk   (tail_clk)
  );

  ifr_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (hand_on),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge head_clk) begin
    stage_count <= rec_data[4:3];
    stage_head <= rec_data[BEAT_W-1:8];
  end

  always_ff @(posedge tail_clk) begin
    stage_tail <= rec_data;
  end

  always_ff @(posedge current_clk) begin
    current_body <= stage_body;
    current_lines <= stage_lines;
  end

  // PENDING ENTRIES
  // next two in expansion order
  logic [ENTRY_W-1:0] pending_entry [2];
  logic [COUNT_W-1:0] pending_lines [2];
  logic [1:0]         pending_valid;
  logic [LINES-1:0]   pending_present [2];
  logic [LINES-1:0]   pending_l1i [2];

  always_comb begin
    if (current_left != 2'd0) begin
      case (current_next)
        2'd0: begin
          pending_entry[0] = current_entry[0];
          pending_lines[0] = current_lines[0];
        end
        2'd1: begin
          pending_entry[0] = current_entry[1];
          pending_lines[0] = current_lines[1];
        end
        default: begin
          pending_entry[0] = current_entry[2];
          pending_lines[0] = current_lines[2];
        end
      endcase
      pending_valid[0] = 1'b1;
      if (current_left == 2'd1) begin
        pending_entry[1] = stage_entry[0];
        pending_lines[1] = stage_lines[0];
        pending_valid[1] = stage_full && stage_count != 2'd0;
      end else if (current_next == 2'd0) begin
        pending_entry[1] = current_entry[1];
        pending_lines[1] = current_lines[1];
        pending_valid[1] = 1'b1;
      end else begin
        pending_entry[1] = current_entry[2];
        pending_lines[1] = current_lines[2];
        pending_valid[1] = 1'b1;
      end
    end else if (stage_opened) begin
      pending_entry[0] = stage_entry[1];
      pending_lines[0] = stage_lines[1];
      pending_valid[0] = stage_full && stage_count > 2'd1;
      pending_entry[1] = stage_entry[2];
      pending_lines[1] = stage_lines[2];
      pending_valid[1] = stage_full && stage_count > 2'd2;
    end else begin
      pending_entry[0] = stage_entry[0];
      pending_lines[0] = stage_lines[0];
      pending_valid[0] = stage_full && stage_count > 2'd0;
      pending_entry[1] = stage_entry[1];
      pending_lines[1] = stage_lines[1];
      pending_valid[1] = stage_full && stage_count > 2'd1;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    assign pending_present[slot] = lines_present(pending_entry[slot]);
    assign pending_l1i[slot] = lines_l1i(pending_entry[slot]);
  end

  // REMAINING LINES
  logic [LINES-1:0] first_any_below;
  logic [LINES-1:0] first_two_below;
  logic [LINES-1:0] next_any_below;

  assign first_any_below = any_below(open_present[0]);
  assign first_two_below = two_below(open_present[0]);
  assign next_any_below = any_below(open_present[1]);

  // TAKE
  // The decisions come from flags of flops, because they select every bit of the window update.
  logic       first_has;
  logic       first_has_two;
  logic       first_has_three;
  logic       next_has;
  logic       next_has_two;
  logic       take_any;
  logic       take_two;
  logic [1:0] take_first;
  logic       take_next;
  logic [1:0] available;
  logic [1:0] lanes_open;

  assign first_has = open_lines[0] != '0;
  assign first_has_two = open_lines[0] > COUNT_W'(1);
  assign first_has_three = open_lines[0] > COUNT_W'(2);
  assign next_has = open_lines[1] != '0;
  assign next_has_two = open_lines[1] > COUNT_W'(1);

  assign take_any = !cancel && first_has && lane_free != 2'b00 && line_allow != 2'd0;
  assign take_two = !cancel && first_has && (first_has_two || next_has) && lane_free == 2'b11 && line_allow[1];
  assign take_first = (take_two && first_has_two) ? 2'd2 : take_any ? 2'd1 : 2'd0;
  assign take_next = take_two && !first_has_two;

  assign available = !first_has ? 2'd0 : (first_has_two || next_has) ? 2'd2 : 2'd1;
  assign lanes_open = 2'(lane_free[0]) + 2'(lane_free[1]);
  assign line_want = cancel ? 2'd0 : (available < lanes_open) ? available : lanes_open;

  // LINES OUT
  // single line to lane 0 first
  pick_t              first_pick;
  logic [INDEX_W-1:0] next_index;
  logic               next_l1i;
  logic [LINE_W-1:0]  first_line;
  logic [LINE_W-1:0]  second_line;
  logic               second_l1i;

  assign first_pick = pick_two(open_present[0], open_l1i[0]);
  assign {next_index, next_l1i} = pick_one(open_present[1], open_l1i[1]);
  assign first_line = {open_region[0], first_pick.first_index};
  assign second_line = first_has_two ? {open_region[0], first_pick.second_index}
                                     : {open_region[1], next_index};
  assign second_l1i = first_has_two ? first_pick.second_l1i : next_l1i;

  assign lane_push[0] = take_any && lane_free[0];
  assign lane_push[1] = take_two || (take_any && !lane_free[0]);
  assign lane0_addr = first_line;
  assign lane_l1i[0] = first_pick.first_l1i;
  assign lane1_addr = lane_free[0] ? second_line : first_line;
  assign lane_l1i[1] = lane_free[0] ? second_l1i : first_pick.first_l1i;

  // WINDOW UPDATE
  // live entries move down, pending ones fill in
  logic [COUNT_W-1:0] first_left;
  logic [COUNT_W-1:0] next_left;
  logic               first_alive;
  logic               next_alive;
  logic [LINES-1:0]   first_rest;
  logic [LINES-1:0]   next_rest;

  assign first_left = open_lines[0] - COUNT_W'(take_first);
  assign next_left = open_lines[1] - COUNT_W'(take_next);
  assign first_alive = first_has_three || (first_has_two && !take_two) || (first_has && !take_any);
  assign next_alive = next_has_two || (next_has && !take_next);

  always_comb begin
    case (take_first)
      2'd0:    first_rest = open_present[0];
      2'd1:    first_rest = open_present[0] & first_any_below;
      default: first_rest = open_present[0] & first_two_below;
    endcase
  end

  assign next_rest = take_next ? (open_present[1] & next_any_below) : open_present[1];

  logic [COUNT_W-1:0]  window_lines [2];
  logic [LINES-1:0]    window_present [2];
  logic [LINES-1:0]    window_l1i [2];
  logic [REGION_W-1:0] window_region [2];
  logic [1:0]          opened;

  always_comb begin
    if (first_alive) begin
      window_lines[0] = first_left;
      window_present[0] = first_rest;
      window_l1i[0] = open_l1i[0];
      window_region[0] = open_region[0];
    end else if (next_alive) begin
      window_lines[0] = next_left;
      window_present[0] = next_rest;
      window_l1i[0] = open_l1i[1];
      window_region[0] = open_region[1];
    end else begin
      window_lines[0] = pending_valid[0] ? pending_lines[0] : '0;
      window_present[0] = pending_present[0];
      window_l1i[0] = pending_l1i[0];
      window_region[0] = pending_entry[0][REGION_W-1:0];
    end

    if (first_alive && next_alive) begin
      window_lines[1] = next_left;
      window_present[1] = next_rest;
      window_l1i[1] = open_l1i[1];
      window_region[1] = open_region[1];
      opened = 2'd0;
    end else if (first_alive || next_alive) begin
      window_lines[1] = pending_valid[0] ? pending_lines[0] : '0;
      window_present[1] = pending_present[0];
      window_l1i[1] = pending_l1i[0];
      window_region[1] = pending_entry[0][REGION_W-1:0];
      opened = 2'(pending_valid[0]);
    end else begin
      window_lines[1] = pending_valid[1] ? pending_lines[1] : '0;
      window_present[1] = pending_present[1];
      window_l1i[1] = pending_l1i[1];
      window_region[1] = pending_entry[1][REGION_W-1:0];
      opened = 2'(pending_valid[0]) + 2'(pending_valid[1]);
    end
  end

  // open entry data, clocked while anything is held
  logic open_busy;
  logic open_clk;

  assign open_busy = first_has || next_has || current_left != 2'd0 || stage_full;

  ifr_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_busy),
    .test_enable (test_mode),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_present <= window_present;
    open_l1i <= window_l1i;
    open_region <= window_region;
  end

  // CONTROL STATE
  logic [1:0] from_current;

  assign from_current = (opened > current_left) ? current_left : opened;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      stage_low <= 1'b0;
      stage_full <= 1'b0;
      stage_opened <= 1'b0;
      current_next <= 2'd0;
      current_left <= 2'd0;
      open_lines[0] <= '0;
      open_lines[1] <= '0;
    end else begin
      open_lines <= window_lines;

      if (head_load) begin
        stage_low <= 1'b1;
      end else if (tail_load) begin
        stage_low <= 1'b0;
      end

      if (tail_load) begin
        stage_full <= 1'b1;
      end else if (hand_on) begin
        stage_full <= 1'b0;
      end

      if (current_left != 2'd0) begin
        current_next <= current_next + from_current;
        current_left <= current_left - from_current;
        if (opened > current_left) begin
          stage_opened <= 1'b1;
        end
      end else if (stage_full) begin
        current_next <= 2'(stage_opened) + opened;
        current_left <= stage_count - 2'(stage_opened) - opened;
        stage_opened <= 1'b0;
      end
    end
  end

  assign expand_idle = !stage_low && !stage_full && current_left == 2'd0 && !first_has && !next_has;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(stage_low && stage_full));
      assert (!stage_opened || (stage_full && current_left == 2'd0));
      assert (3'(current_next) + 3'(current_left) <= 3'd3);
      assert (!take_two || (line_allow == 2'd2 && line_want == 2'd2));
      assert (!take_any || (line_allow != 2'd0 && line_want != 2'd0));
    end
  end

endmodule
