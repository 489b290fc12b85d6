// Shadow of the clear_set mutant beside the design, with the invariants of the table clear that the proof needs.
module ifr_clear_check (
  input logic clk,
  input logic rst_n
);

  // CONTROL STATES
  localparam logic [3:0] CLEAR_ARM = 4'd0;
  localparam logic [3:0] CLEAR_WAIT = 4'd1;
  localparam int WAYS = 4;

  // The checks start once the internal reset has acted.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // TRACKED SET
  // A register that only holds itself keeps its unknown start value, so the proof covers every set at once.
  logic [7:0] tracked;

  always_ff @(posedge clk) begin
    tracked <= tracked;
  end

  // DESIGN SIDE
  logic [3:0] state;
  logic       clearing;
  logic       clear_start;
  logic       clear_busy;
  logic [7:0] clear_set;
  logic       read_valid;
  logic       write_valid;
  logic       scan_active;
  logic       scan_clear;
  logic [7:0] access_set;

  assign state = u_ctrl.state;
  assign clearing = state == CLEAR_ARM || state == CLEAR_WAIT;
  assign clear_start = u_table.clear_start;
  assign clear_busy = u_table.clear_busy;
  assign clear_set = u_table.clear_set;
  assign read_valid = u_table.read_valid;
  assign write_valid = u_table.write_valid;
  assign scan_active = u_table.scan_active;
  assign scan_clear = u_table.scan_clear;
  assign access_set = u_table.access_set;

  // MUTANT SIDE
  // The mutant's clear_set loads its next value with bit 7 inverted. Its clear_busy and every macro input
  // follow from that register as in the design.
  logic [7:0] mutant_set;
  logic       mutant_busy;
  logic [7:0] mutant_next;
  logic [7:0] mutant_access;

  always_comb begin
    mutant_next = mutant_set;
    if (!rst_n || clear_start) begin
      mutant_next = '0;
    end else if (mutant_busy) begin
      mutant_next = mutant_set + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    mutant_set <= {~mutant_next[7], mutant_next[6:0]};
    if (!rst_n) begin
      mutant_busy <= 1'b0;
    end else if (clear_start) begin
      mutant_busy <= 1'b1;
    end else if (mutant_busy && &mutant_set) begin
      mutant_busy <= 1'b0;
    end
  end

  always_comb begin
    if (read_valid) begin
      mutant_access = u_table.read_set;
    end else if (write_valid) begin
      mutant_access = u_table.write_region[7:0];
    end else if (mutant_busy) begin
      mutant_access = mutant_set;
    end else begin
      mutant_access = u_table.scan_set;
    end
  end

  // The design clears set k in the k-th cycle of a clear, the mutant clears set k there when k is odd and
  // set k + 128 when k is even.
  logic [7:0] mutant_cleared_at;
  logic       design_passed;
  logic       mutant_passed;

  assign mutant_cleared_at = tracked[0] ? tracked : {~tracked[7], tracked[6:0]};
  assign design_passed = tracked < clear_set;
  assign mutant_passed = mutant_cleared_at < clear_set;

  // TAG WORDS OF THE TRACKED SET
  // For each way: whether the design's word is zero, whether the mutant's is, and whether the two are equal.
  logic [WAYS-1:0] tag_ce;
  logic [WAYS-1:0] tag_we;
  logic [WAYS-1:0] map_ce;
  logic [WAYS-1:0] design_zero;
  logic [WAYS-1:0] mutant_zero;
  logic [WAYS-1:0] same;
  logic [WAYS-1:0] read_same;
  logic [WAYS-1:0] clear_words;
  logic [63:0]     design_data;
  logic [63:0]     mutant_data;

  assign design_data = u_table.tag_wdata;
  assign mutant_data = (mutant_busy || scan_active) ? '0 : u_table.write_word;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic mutant_ce;
    logic mutant_we;
    logic design_hit;
    logic mutant_hit;
    logic design_zero_next;
    logic mutant_zero_next;

    assign tag_ce[way] = u_table.g_way[way].u_way.tag_ce;
    assign tag_we[way] = u_table.g_way[way].u_way.tag_we;
    assign map_ce[way] = u_table.g_way[way].u_way.map_ce;
    assign mutant_ce = read_valid || u_table.write_now[way] || mutant_busy || scan_active;
    assign mutant_we = u_table.write_now[way] || mutant_busy || scan_clear;
    assign design_hit = tag_ce[way] && tag_we[way] && access_set == tracked;
    assign mutant_hit = mutant_ce && mutant_we && mutant_access == tracked;
    assign design_zero_next = design_hit ? design_data == '0 : design_zero[way];
    assign mutant_zero_next = mutant_hit ? mutant_data == '0 : mutant_zero[way];

    // Both copies start equal, and nothing is known about a word until it is written.
    always_ff @(posedge clk) begin
      if (!started) begin
        design_zero[way] <= 1'b0;
        mutant_zero[way] <= 1'b0;
        same[way] <= 1'b1;
      end else begin
        design_zero[way] <= design_zero_next;
        mutant_zero[way] <= mutant_zero_next;
        if (design_hit && mutant_hit) begin
          same[way] <= design_data == mutant_data;
        end else if (design_hit || mutant_hit) begin
          same[way] <= design_zero_next && mutant_zero_next;
        end
      end
    end

    assign read_same[way] = !(tag_ce[way] && !tag_we[way] && access_set == tracked) || same[way];
    assign clear_words[way] = (!design_passed || design_zero[way]) && (!mutant_passed || mutant_zero[way])
                           && (!design_passed || !mutant_passed || same[way]);
  end

  // QUIET UNITS
  logic quiet;

  assign quiet = !u_ctrl.cmd_ready && !u_ctrl.walk_open && !u_ctrl.save_start && !u_ctrl.unload_start
              && u_intake.line_valid == '0 && u_coalesce.slot_valid == '0
              && !u_coalesce.compare_valid && !u_coalesce.write_valid
              && !u_unload.scanning && !u_unload.fetched;

  // RESULTS
  logic holds_busy;
  logic holds_low_bits;
  logic holds_tag_read;
  logic holds_same_address;
  logic holds_clear_phase;
  logic holds_clear_order;
  logic holds_quiet;
  logic holds_settled;

  assign holds_busy = !started || mutant_busy == clear_busy;
  assign holds_low_bits = !started || mutant_set[6:0] == clear_set[6:0];
  assign holds_tag_read = !started || &read_same;
  assign holds_same_address = !started || (&(~(tag_ce & ~tag_we) & ~map_ce) || mutant_access == access_set);

  assign holds_clear_phase = !started || ((!clear_busy || state == CLEAR_WAIT)
                                          && (!clear_start || (state == CLEAR_WAIT && !clear_busy))
                                          && (state != CLEAR_ARM || (!clear_start && !clear_busy)));
  assign holds_clear_order = !started || !clear_busy
                          || (mutant_set[7] == (clear_set[7] ^ ~clear_set[0]) && &clear_words);
  assign holds_quiet = !started || !clearing || quiet;
  assign holds_settled = !started || (clearing && (clear_start || clear_busy || state == CLEAR_ARM)) || &same;

endmodule

bind ifr_engine ifr_clear_check u_clear_check (
  .clk   (clk),
  .rst_n (core_rst_n)
);
