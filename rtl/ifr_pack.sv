// Packs unloaded entries into records of three and writes them to the write buffer.
module ifr_pack
  import ifr_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // SAVE CONTROL
  input  logic                save_start,
  input  logic                flush_start,

  // ENTRY STREAM
  input  logic                ent_valid,
  output logic                ent_ready,
  input  logic [2:0]          ent_class,
  input  logic [REGION_W-1:0] ent_region,
  input  logic [MAP_W-1:0]    ent_map,

  // WRITE BUFFER ROWS
  output logic                row_valid,
  input  logic                row_ready,
  output logic [BEAT_W-1:0]   row_data
);

  localparam int COUNT_W = $clog2(CLASS_STRIDE + 1);
  localparam int LOW_W = BEAT_W - 8 - ENTRY_W;   // bits of entry 1 in the first row

  // CLASS STATE
  logic [1:0]             entries [NUM_CLASSES];   // 3 once the record is complete
  logic [COUNT_W-1:0]     records [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] entry_class;
  logic [NUM_CLASSES-1:0] full;
  logic [NUM_CLASSES-1:0] waiting;
  logic [NUM_CLASSES-1:0] shift;

  // FLUSH AND COPY STATE
  logic                   flushing;
  logic [1:0]             pad_step;   // 1 and 2 while padding, 3 once partial records may go
  logic [NUM_CLASSES-1:0] copy_class;
  logic                   copy_desc;
  logic                   copy_row;
  logic                   copy_done;
  logic                   take;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_state
    assign entry_class[c] = ent_class == 3'(c);
    assign full[c] = entries[c] == 2'd3;
    assign waiting[c] = full[c] || (pad_step == 2'd3 && entries[c] != 2'd0);
  end

  // An entry waits only while its own class's record is complete and not yet copied out.
  assign ent_ready = !flushing && !(ent_valid && |(full & entry_class));
  assign take = ent_valid && ent_ready;
  assign row_valid = |copy_class || copy_desc;
  assign copy_done = row_valid && row_ready && copy_row;

  // ENTRY COUNTS
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rst_n || save_start) begin
        entries[c] <= 2'd0;
        records[c] <= '0;
      end else if (copy_done && copy_class[c]) begin
        entries[c] <= 2'd0;
        records[c] <= records[c] + 1'b1;
      end else if (take && entry_class[c]) begin
        entries[c] <= entries[c] + 2'd1;
      end
    end
  end

  // FLUSH SEQUENCE
  // Padding shifts zero entries into partial records, twice for one entry and once for two.
  always_ff @(posedge clk) begin
    if (!rst_n || save_start) begin
      flushing <= 1'b0;
      pad_step <= 2'd0;
    end else if (flush_start) begin
      flushing <= 1'b1;
      pad_step <= 2'd1;
    end else if (copy_done && copy_desc) begin
      flushing <= 1'b0;
      pad_step <= 2'd0;
    end else if (pad_step == 2'd1 || pad_step == 2'd2) begin
      pad_step <= pad_step + 2'd1;
    end
  end

  // COPY TO THE WRITE BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n || save_start) begin
      copy_class <= '0;
      copy_desc <= 1'b0;
      copy_row <= 1'b0;
    end else if (!row_valid) begin
      copy_row <= 1'b0;
      if (|waiting) begin
        copy_class <= waiting & (~waiting + 1'b1);
      end else if (pad_step == 2'd3) begin
        copy_desc <= 1'b1;
      end
    end else if (row_ready) begin
      copy_row <= !copy_row;
      if (copy_row) begin
        copy_class <= '0;
        copy_desc <= 1'b0;
      end
    end
  end

  // RECORD BUFFERS
  logic [ENTRY_W-1:0] shift_in;
  logic [BEAT_W-1:0]  class_row [NUM_CLASSES];

  assign shift_in = flushing ? '0 : {ent_map, ent_region};

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_buffer
    logic               buffer_clk;
    logic [ENTRY_W-1:0] entry0;
    logic [ENTRY_W-1:0] entry1;
    logic [ENTRY_W-1:0] entry2;
    logic [7:0]         header;

    assign shift[c] = (take && entry_class[c])
                   || (pad_step == 2'd1 && (entries[c] == 2'd1 || entries[c] == 2'd2))
                   || (pad_step == 2'd2 && entries[c] == 2'd1);

    ifr_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[c]),
      .test_enable (test_mode),
      .gated_clk   (buffer_clk)
    );

    // The oldest entry ends in entry0, which is entry 0 of the record.
    always_ff @(posedge buffer_clk) begin
      entry2 <= shift_in;
      entry1 <= entry2;
      entry0 <= entry1;
    end

    assign header = {3'b000, entries[c], 3'(c)};
    assign class_row[c] = copy_row ? {entry2, entry1[ENTRY_W-1:LOW_W]}
                                   : {entry1[LOW_W-1:0], entry0, header};
  end

  // ROW SELECT
  logic [BEAT_W-1:0] desc_row;

  always_comb begin
    desc_row = '0;
    desc_row[7:0] = 8'(DESC_CLASS);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      desc_row[16 + 16 * c +: 16] = 16'(records[c]);
    end
  end

  always_comb begin
    row_data = (copy_desc && !copy_row) ? desc_row : '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      row_data = row_data | (copy_class[c] ? class_row[c] : '0);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ent_valid |-> ent_class < 3'(NUM_CLASSES));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) flush_start |-> !flushing);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ent_valid |-> !flushing);

endmodule
