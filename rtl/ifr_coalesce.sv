// Merge of walk lines into pending and in-flight region updates, and read-slot accounting.
module ifr_coalesce
  import ifr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // INTAKE REGISTER
  input  logic [1:0]                    line_valid,
  input  logic [1:0][REGION_W-1:0]      line_region,
  input  logic [1:0][5:0]               line_index,
  input  logic [1:0][AGE_W-1:0]         line_age,
  output logic [2:0][1:0]               free_slots,    // [new regions] read slots left for new lines, 0 to 2
  output logic [1:0]                    new_region,    // [lane] the line starts an update

  // READ STAGE
  output logic                          read_valid,
  output logic [SET_W-1:0]              read_set,

  // COMPARE STAGE
  output logic                          compare_valid,
  output logic [REGION_W-1:0]           compare_region,
  output logic [MAP_W-1:0]              compare_bits,     // lines merged so far, this cycle's included
  output logic [AGE_W-1:0]              compare_stamp,

  // WRITE STAGE
  output logic                          write_valid,
  output logic [REGION_W-1:0]           write_region,
  output logic [MAP_W-1:0]              write_bits,       // lines merging in the write cycle
  output logic [AGE_W-1:0]              write_age,        // their smallest age, 7 when none

  output logic                          table_idle
);

  localparam logic [AGE_W-1:0] AGE_NONE = '1;

  function automatic logic [AGE_W-1:0] min_age(input logic [AGE_W-1:0] a, input logic [AGE_W-1:0] b);
    return (a < b) ? a : b;
  endfunction

  // PHASE
  // Phases 0 and 1 are read slots, 2 and 3 write slots.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // PENDING SLOTS
  logic [1:0]                slot_valid;
  logic [1:0][REGION_W-1:0]  slot_region;
  logic [1:0][MAP_W-1:0]     slot_bits;
  logic [1:0][AGE_W-1:0]     slot_stamp;
  logic                      older;          // slot read first when both are pending

  // IN-FLIGHT STAGES
  logic [MAP_W-1:0]          compare_held_bits;
  logic [AGE_W-1:0]          compare_held_stamp;

  // LINE BITS
  logic [1:0][MAP_W-1:0]     line_bits;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      line_bits[lane] = '0;
      line_bits[lane][{line_index[lane], lane[0]}] = 1'b1;
    end
  end

  // REGION COMPARES
  logic [1:0][1:0] hit_slot;     // [lane][slot]
  logic [1:0]      hit_compare;
  logic [1:0]      hit_write;
  logic [1:0]      known;
  logic            same_region;
  logic [1:0]      is_new;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        hit_slot[lane][slot] = line_valid[lane] & slot_valid[slot] & (line_region[lane] == slot_region[slot]);
      end
      hit_compare[lane] = line_valid[lane] & compare_valid & (line_region[lane] == compare_region);
      hit_write[lane] = line_valid[lane] & write_valid & (line_region[lane] == write_region);
      known[lane] = (|hit_slot[lane]) | hit_compare[lane] | hit_write[lane];
    end
  end

  // Lane 1 joins the update that lane 0 starts when both carry one new region.
  assign same_region = (&line_valid) & (line_region[0] == line_region[1]);
  assign is_new[0] = line_valid[0] & ~known[0];
  assign is_new[1] = line_valid[1] & ~known[1] & ~same_region;

  // READ
  logic read;
  logic head;

  assign read = ~phase[1] & (|slot_valid);
  assign head = (&slot_valid) ? older : slot_valid[1];
  assign read_valid = read;
  assign read_set = slot_region[head][SET_W-1:0];

  assign new_region = is_new;

  // FREE READ SLOTS
  // Slots left in the window of the next cycle's intake register, after the
  // updates that will still wait for a read at its end. They are given for
  // each count of new regions in the intake register now, so that the late
  // compares only pick one of them.
  logic [2:0] pending_count;

  assign pending_count = {2'b00, slot_valid[0]} + {2'b00, slot_valid[1]} - {2'b00, read};

  always_comb begin
    for (int count = 0; count < 3; count++) begin
      logic [2:0] after_read;
      logic [2:0] waiting;
      logic [2:0] window;
      after_read = pending_count + 3'(count);
      waiting = after_read;
      if (((phase == 2'd3) || (phase == 2'd0)) && (after_read != 3'd0)) begin
        waiting = after_read - 3'd1;
      end
      window = ((phase == 2'd1) || (phase == 2'd2)) ? 3'd2 : 3'd1;
      if (waiting >= window) begin
        free_slots[count] = 2'd0;
      end else begin
        free_slots[count] = 2'(window - waiting);
      end
    end
  end

  // MERGES INTO PENDING SLOTS
  logic [1:0][MAP_W-1:0]  merged_bits;
  logic [1:0][AGE_W-1:0]  merged_stamp;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      merged_bits[slot] = slot_bits[slot];
      merged_stamp[slot] = slot_stamp[slot];
      for (int lane = 0; lane < 2; lane++) begin
        if (hit_slot[lane][slot]) begin
          merged_bits[slot] = merged_bits[slot] | line_bits[lane];
          merged_stamp[slot] = min_age(merged_stamp[slot], line_age[lane]);
        end
      end
    end
  end

  // NEW UPDATES
  logic [1:0][MAP_W-1:0]  new_bits;
  logic [1:0][AGE_W-1:0]  new_stamp;
  logic [1:0]             keep;
  logic [1:0]             create;
  logic [1:0]             create_lane;    // [slot] lane whose region the slot takes

  always_comb begin
    new_bits[0] = line_bits[0];
    new_stamp[0] = line_age[0];
    if (same_region) begin
      new_bits[0] = line_bits[0] | line_bits[1];
      new_stamp[0] = min_age(line_age[0], line_age[1]);
    end
    new_bits[1] = line_bits[1];
    new_stamp[1] = line_age[1];
  end

  assign keep[0] = slot_valid[0] & ~(read & ~head);
  assign keep[1] = slot_valid[1] & ~(read & head);

  // Two new regions only arrive when both slots are free at the edge.
  always_comb begin
    create = 2'b00;
    create_lane = 2'b10;
    if (&is_new) begin
      create = 2'b11;
    end else if (|is_new) begin
      create[keep[0]] = 1'b1;
      create_lane[keep[0]] = is_new[1];
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      older <= 1'b0;
    end else begin
      slot_valid <= keep | create;
      older <= (&keep) ? older : keep[1];
    end
  end

  // SLOT DATA
  // Slots only change when the intake register holds a line.
  logic slot_clk;

  ifr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (|line_valid),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (create[slot]) begin
        slot_region[slot] <= line_region[create_lane[slot]];
        slot_bits[slot] <= new_bits[create_lane[slot]];
        slot_stamp[slot] <= new_stamp[create_lane[slot]];
      end else begin
        slot_bits[slot] <= merged_bits[slot];
        slot_stamp[slot] <= merged_stamp[slot];
      end
    end
  end

  // COMPARE STAGE
  logic compare_clk;

  ifr_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_mode),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_region <= slot_region[head];
    compare_held_bits <= merged_bits[head];
    compare_held_stamp <= merged_stamp[head];
  end

  always_comb begin
    compare_bits = compare_held_bits;
    compare_stamp = compare_held_stamp;
    for (int lane = 0; lane < 2; lane++) begin
      if (hit_compare[lane]) begin
        compare_bits = compare_bits | line_bits[lane];
        compare_stamp = min_age(compare_stamp, line_age[lane]);
      end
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
    write_region <= compare_region;
  end

  always_comb begin
    write_bits = '0;
    write_age = AGE_NONE;
    for (int lane = 0; lane < 2; lane++) begin
      if (hit_write[lane]) begin
        write_bits = write_bits | line_bits[lane];
        write_age = min_age(write_age, line_age[lane]);
      end
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      compare_valid <= read;
      write_valid <= compare_valid;
    end
  end

  assign table_idle = ~(|line_valid) & ~(|slot_valid) & ~compare_valid & ~write_valid;

  // WALK-TO-TABLE BOUND
  // Cycles since the oldest line of each update sat in the intake register.
  // Later lines of an update are younger, so the oldest one bounds them all.
  logic [1:0][2:0] slot_wait;
  logic [2:0]      compare_wait;
  logic [2:0]      write_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
      compare_wait <= '0;
      write_wait <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (create[slot]) begin
          slot_wait[slot] <= 3'd1;
        end else if (slot_wait[slot] != 3'd7) begin
          slot_wait[slot] <= slot_wait[slot] + 3'd1;
        end
      end
      compare_wait <= slot_wait[head] + 3'd1;
      write_wait <= compare_wait + 3'd1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      // every accepted line is written by the sixth edge after the one that took it
      a_write_bound: assert (!write_valid || (write_wait <= 3'd5));
      a_read_bound_0: assert (!slot_valid[0] || (slot_wait[0] <= 3'd3));
      a_read_bound_1: assert (!slot_valid[1] || (slot_wait[1] <= 3'd3));
      a_slot_free: assert ((create & keep) == 2'b00);
      a_stages: assert (!(compare_valid && write_valid) || (phase == 2'd2));
      a_one_update_per_region: assert (
        !(slot_valid[0] && slot_valid[1] && (slot_region[0] == slot_region[1])) &&
        !(compare_valid && write_valid && (compare_region == write_region)) &&
        !(slot_valid[0] && compare_valid && (slot_region[0] == compare_region)) &&
        !(slot_valid[1] && compare_valid && (slot_region[1] == compare_region)) &&
        !(slot_valid[0] && write_valid && (slot_region[0] == write_region)) &&
        !(slot_valid[1] && write_valid && (slot_region[1] == write_region)));
    end
  end

endmodule
