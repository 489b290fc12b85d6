// Region table update pipeline over four way slices, with bypass, clear and scan access.
module ifr_table
  import ifr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // READ STAGE
  input  logic                          read_valid,
  input  logic [SET_W-1:0]              read_set,

  // COMPARE STAGE
  input  logic                          compare_valid,
  input  logic [REGION_W-1:0]           compare_region,
  input  logic [MAP_W-1:0]              compare_bits,
  input  logic [AGE_W-1:0]              compare_stamp,

  // WRITE STAGE
  input  logic                          write_valid,
  input  logic [REGION_W-1:0]           write_region,
  input  logic [MAP_W-1:0]              write_bits,
  input  logic [AGE_W-1:0]              write_age,

  // TAG CLEAR
  input  logic                          clear_start,
  output logic                          clear_busy,

  // SCAN ACCESS
  input  logic                          scan_active,
  input  logic                          scan_clear,
  input  logic [SET_W-1:0]              scan_set,
  input  logic [WAYS-1:0]               scan_pick,
  output logic [WAYS-1:0]               scan_valid,
  output logic [WAYS-1:0][AGE_W-1:0]    scan_stamp,
  output logic [TAG_W-1:0]              scan_tag,
  output logic [MAP_W-1:0]              scan_map,

  // COUNT PULSES
  output logic                          update_q,
  output logic                          evict_q
);

  localparam int SPINES = WAYS / 2;              // way pairs around one spine of logic
  localparam logic [AGE_W-1:0] AGE_NONE = '1;

  function automatic logic [AGE_W-1:0] min_age(input logic [AGE_W-1:0] a, input logic [AGE_W-1:0] b);
    return (a < b) ? a : b;
  endfunction

  // min(a1, a2) > min(b1, b2)
  function automatic logic stamp_above(input logic [AGE_W-1:0] a1, input logic [AGE_W-1:0] a2,
                                       input logic [AGE_W-1:0] b1, input logic [AGE_W-1:0] b2);
    return ((a1 > b1) | (a1 > b2)) & ((a2 > b1) | (a2 > b2));
  endfunction

  // WRITE-STAGE REGISTERS
  // Each spine of two ways holds its own copy of the map to be written, so
  // the update's map never crosses between spines.
  logic [WAYS-1:0]               write_way;
  logic [AGE_W-1:0]              write_held_stamp;
  logic [SPINES-1:0][MAP_W-1:0]  write_held_map;
  logic                          write_evict;

  // TAG CLEAR
  logic [SET_W-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_set <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_set <= '0;
    end else if (clear_busy) begin
      clear_set <= clear_set + 1'b1;
      if (&clear_set) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // WRITTEN TAG WORD
  logic [AGE_W-1:0] write_stamp;
  logic [63:0]      write_word;

  assign write_stamp = min_age(write_held_stamp, write_age);

  always_comb begin
    write_word = '0;
    write_word[TAG_W-1:0] = write_region[REGION_W-1:SET_W];
    write_word[TAGW_STAMP_LSB +: AGE_W] = write_stamp;
    write_word[TAGW_VALID] = 1'b1;
  end

  // MACRO ACCESS
  // Updates, the clear and the scan never overlap, so the address is a plain
  // priority select.
  logic [WAYS-1:0]               write_now;
  logic [SET_W-1:0]              access_set;
  logic [63:0]                   tag_wdata;
  logic [SPINES-1:0][MAP_W-1:0]  map_wdata;

  assign write_now = {WAYS{write_valid}} & write_way;

  always_comb begin
    if (read_valid) begin
      access_set = read_set;
    end else if (write_valid) begin
      access_set = write_region[SET_W-1:0];
    end else if (clear_busy) begin
      access_set = clear_set;
    end else begin
      access_set = scan_set;
    end
  end

  assign tag_wdata = (clear_busy | scan_active) ? '0 : write_word;

  always_comb begin
    for (int spine = 0; spine < SPINES; spine++) begin
      map_wdata[spine] = write_held_map[spine] | write_bits;
    end
  end

  // BYPASS
  // An update read in phase 1 compares while the phase-0 update of the same
  // set writes, so it sees that way's new tag word instead of the macro's.
  // The set match is taken in the read cycle to keep it off the compare path.
  logic            same_set;
  logic [WAYS-1:0] bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_set <= 1'b0;
    end else begin
      same_set <= read_valid & compare_valid & (read_set == compare_region[SET_W-1:0]);
    end
  end

  assign bypass = {WAYS{same_set & write_valid}} & write_way;

  // WAY SLICES
  logic [WAYS-1:0]              way_hit;
  logic [WAYS-1:0]              way_valid;
  logic [WAYS-1:0][AGE_W-1:0]   way_stamp;
  logic [WAYS-1:0][TAG_W-1:0]   way_tag;
  logic [WAYS-1:0][MAP_W-1:0]   way_map;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    ifr_table_way u_way (
      .clk          (clk),
      .rst_n        (rst_n),
      .tag_ce       (read_valid | write_now[way] | clear_busy | scan_active),
      .tag_we       (write_now[way] | clear_busy | scan_clear),
      .map_ce       (read_valid | write_now[way] | scan_active),
      .map_we       (write_now[way]),
      .addr         (access_set),
      .tag_wdata    (tag_wdata),
      .map_wdata    (map_wdata[way/2]),
      .compare      (compare_valid),
      .compare_tag  (compare_region[REGION_W-1:SET_W]),
      .bypass       (bypass[way]),
      .hit          (way_hit[way]),
      .entry_valid  (way_valid[way]),
      .entry_stamp  (way_stamp[way]),
      .pick         (scan_pick[way]),
      .pick_tag     (way_tag[way]),
      .select_map   (way_map[way])
    );
  end

  // SELECTED ENTRY
  logic [SPINES-1:0][MAP_W-1:0]  spine_map;
  logic [TAG_W-1:0]              select_tag;
  logic [AGE_W-1:0]              hit_stamp;

  always_comb begin
    select_tag = '0;
    hit_stamp = '0;
    for (int way = 0; way < WAYS; way++) begin
      select_tag = select_tag | way_tag[way];
      hit_stamp = hit_stamp | (way_hit[way] ? way_stamp[way] : '0);
    end
    for (int spine = 0; spine < SPINES; spine++) begin
      spine_map[spine] = way_map[2*spine] | way_map[2*spine+1];
    end
  end

  assign scan_valid = way_valid;
  assign scan_stamp = way_stamp;
  assign scan_tag = select_tag;
  assign scan_map = spine_map[0] | spine_map[1];

  // VICTIM
  // Lowest invalid way, else the largest stamp with the lowest way on a tie.
  // The bypassed way's stamp is min(held, late) with the late ages of the
  // write cycle. Each compare is split over the two terms so that the late
  // ages join at the stamp compares rather than ahead of them.
  logic                        hit_any;
  logic                        set_full;
  logic [WAYS-1:0]             entry_valid;
  logic [WAYS-1:0][AGE_W-1:0]  stamp_early;
  logic [WAYS-1:0][AGE_W-1:0]  stamp_late;
  logic [WAYS-1:0]             first_free;
  logic [WAYS-1:0]             least_recent;
  logic [WAYS-1:0]             target;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      entry_valid[way] = way_valid[way] | bypass[way];
      stamp_early[way] = bypass[way] ? write_held_stamp : way_stamp[way];
      stamp_late[way] = bypass[way] ? write_age : AGE_NONE;
    end
  end

  assign hit_any = |way_hit;
  assign set_full = &entry_valid;
  assign first_free = ~entry_valid & (entry_valid + 1'b1);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      least_recent[way] = 1'b1;
      for (int other = 0; other < WAYS; other++) begin
        if (other < way && !stamp_above(stamp_early[way], stamp_late[way],
                                        stamp_early[other], stamp_late[other])) begin
          least_recent[way] = 1'b0;
        end
        if (other > way && stamp_above(stamp_early[other], stamp_late[other],
                                       stamp_early[way], stamp_late[way])) begin
          least_recent[way] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (hit_any) begin
      target = way_hit;
    end else if (set_full) begin
      target = least_recent;
    end else begin
      target = first_free;
    end
  end

  // WRITE STAGE
  logic write_clk;

  ifr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_way <= target;
    write_evict <= ~hit_any & set_full;
    write_held_stamp <= hit_any ? min_age(hit_stamp, compare_stamp) : compare_stamp;
    for (int spine = 0; spine < SPINES; spine++) begin
      write_held_map[spine] <= spine_map[spine] | compare_bits;
    end
  end

  // COUNT PULSES
  assign update_q = write_valid;
  assign evict_q = write_valid & write_evict;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      a_one_access: assert ($countones({read_valid, write_valid, clear_busy, scan_active}) <= 1);
      a_one_way: assert (!write_valid || $onehot(write_way));
      a_one_hit: assert (!compare_valid || $onehot0(way_hit));
      a_pick: assert ($onehot0(scan_pick) && (scan_active || (scan_pick == '0)));
      a_scan_clear: assert (scan_active || !scan_clear);
      a_bypass_set: assert (!(compare_valid && write_valid) ||
                            (same_set == (write_region[SET_W-1:0] == compare_region[SET_W-1:0])));
      a_bypass_region: assert (!(compare_valid && same_set) || (write_region != compare_region));
    end
  end

endmodule
