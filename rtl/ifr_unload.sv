// Table scan after a save: entry classification, entry stream and set clearing.
module ifr_unload
  import ifr_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // CONTROL
  input  logic [3*NUM_CLASSES-1:0]      class_bound,
  input  logic                          unload_start,
  output logic                          unload_done,

  // SCAN ACCESS
  output logic                          scan_active,
  output logic                          scan_clear,
  output logic [SET_W-1:0]              scan_set,
  output logic [WAYS-1:0]               scan_pick,
  input  logic [WAYS-1:0]               scan_valid,
  input  logic [WAYS-1:0][AGE_W-1:0]    scan_stamp,
  input  logic [TAG_W-1:0]              scan_tag,
  input  logic [MAP_W-1:0]              scan_map,

  // ENTRY STREAM
  output logic                          ent_valid,
  input  logic                          ent_ready,
  output logic [2:0]                    ent_class,
  output logic [REGION_W-1:0]           ent_region,
  output logic [MAP_W-1:0]              ent_map
);

  // SCAN STATE
  // Every cycle of a set either reads all eight macros or, once the set has
  // no entry left to hand over, writes zero tag words to it. Read data is
  // only used in the cycle after a read.
  logic            scanning;
  logic            finishing;
  logic            fetched;      // the set was read in the previous cycle
  logic [WAYS-1:0] taken;        // ways of the set already handed over

  logic [WAYS-1:0] remaining;
  logic [WAYS-1:0] pick;
  logic [WAYS-1:0] left;
  logic            slot_free;
  logic            load;

  assign remaining = fetched ? (scan_valid & ~taken) : '0;
  assign pick = remaining & (~remaining + 1'b1);
  assign slot_free = ~ent_valid | ent_ready;
  assign load = (|remaining) & slot_free;
  assign left = remaining & ~(load ? pick : '0);

  assign scan_active = scanning;
  assign scan_clear = fetched & ~(|left);
  assign scan_pick = pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      finishing <= 1'b0;
      fetched <= 1'b0;
      taken <= '0;
      scan_set <= '0;
      unload_done <= 1'b0;
    end else begin
      unload_done <= 1'b0;
      if (unload_start) begin
        scanning <= 1'b1;
        fetched <= 1'b0;
        taken <= '0;
        scan_set <= '0;
      end else if (scanning) begin
        if (scan_clear) begin
          fetched <= 1'b0;
          taken <= '0;
          scan_set <= scan_set + 1'b1;
          if (&scan_set) begin
            scanning <= 1'b0;
            finishing <= 1'b1;
          end
        end else begin
          fetched <= 1'b1;
          taken <= taken | (load ? pick : '0);
        end
      end else if (finishing && slot_free) begin
        finishing <= 1'b0;
        unload_done <= 1'b1;
      end
    end
  end

  // CLASSIFICATION
  // The lowest class whose bound covers the stamp, else the last class.
  logic [WAYS-1:0][2:0] way_class;
  logic [2:0]           pick_class;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_class[way] = 3'(NUM_CLASSES - 1);
      for (int class_index = NUM_CLASSES - 1; class_index >= 0; class_index--) begin
        if (scan_stamp[way] <= class_bound[3*class_index +: 3]) begin
          way_class[way] = 3'(class_index);
        end
      end
    end
  end

  always_comb begin
    pick_class = '0;
    for (int way = 0; way < WAYS; way++) begin
      pick_class = pick_class | (pick[way] ? way_class[way] : 3'd0);
    end
  end

  // ENTRY REGISTER
  logic entry_clk;

  ifr_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (scanning),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (load) begin
      ent_class <= pick_class;
      ent_region <= {scan_tag, scan_set};
      ent_map <= scan_map;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= 1'b0;
    end else if (load) begin
      ent_valid <= 1'b1;
    end else if (ent_ready) begin
      ent_valid <= 1'b0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      a_start_idle: assert (!unload_start || !(scanning || finishing));
    end
  end

endmodule
