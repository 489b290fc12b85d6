// Read buffer: one ring of records per class, read out to the expander hottest class first.
module ifr_rbuf
  import ifr_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              resume_start,
  input  logic              cancel,

  // EXPANSION ORDER
  input  logic [2:0]        expand_class,
  input  logic              expand_active,
  output logic              record_issued,
  output logic              rec_pending,

  // RESPONSE BEATS
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [2:0]        fill_class,
  input  logic              fill_last,
  input  logic [BEAT_W-1:0] fill_data,

  // RECORD BEATS
  output logic              rec_valid,
  input  logic              rec_ready,
  output logic              rec_last,
  output logic [BEAT_W-1:0] rec_data
);

  localparam int RING_ROWS = 2 * (32 / NUM_CLASSES);
  localparam int POINTER_W = $clog2(RING_ROWS);
  localparam int HELD_W = $clog2(RING_ROWS + 1);

  // RING STATE
  logic [POINTER_W-1:0]   write_row [NUM_CLASSES];
  logic [POINTER_W-1:0]   read_row [NUM_CLASSES];
  logic [HELD_W-1:0]      held [NUM_CLASSES];   // rows written and not yet read
  logic [NUM_CLASSES-1:0] later;                // the class's first round has arrived

  // OUTPUT QUEUE
  // rec_* is the head and spare_* the second place.
  logic              spare_valid;
  logic              spare_last;
  logic [BEAT_W-1:0] spare_data;
  logic              landing;                 // a ring read lands in this cycle
  logic              landing_last;
  logic [BEAT_W-1:0] sram_rdata;

  // SELECTED RINGS
  logic [POINTER_W-1:0] expand_read_row;
  logic [HELD_W-1:0]    expand_held;
  logic [POINTER_W-1:0] fill_write_row;
  logic [HELD_W-1:0]    fill_held;
  logic                 fill_later;

  always_comb begin
    expand_read_row = '0;
    expand_held = '0;
    fill_write_row = '0;
    fill_held = '0;
    fill_later = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (expand_class == 3'(c)) begin
        expand_read_row = read_row[c];
        expand_held = held[c];
      end
      if (fill_class == 3'(c)) begin
        fill_write_row = write_row[c];
        fill_held = held[c];
        fill_later = later[c];
      end
    end
  end

  // PORT DECISIONS
  // The queue counts the head, the spare and a read landing now, and a read or a passed beat takes only a place
  // that is sure to be free. A ring is written only with first-round records. A later record waits on the link
  // until its class is expanded and its ring is empty, because writing and reading it would cost the port four
  // cycles a record, more than the expander spends on a record of short entries.
  logic       taken;
  logic [1:0] queue_after;
  logic       fill_expanding;
  logic       read_go;
  logic       pass_go;
  logic       write_go;

  assign taken = rec_valid && rec_ready;
  assign queue_after = 2'(rec_valid) + 2'(spare_valid) + 2'(landing) - 2'(taken);
  assign fill_expanding = expand_active && fill_class == expand_class;
  assign read_go = expand_active && expand_held != '0 && queue_after <= 2'd1;
  assign pass_go = fill_valid && fill_expanding && expand_held == '0 && !landing && queue_after <= 2'd1;
  assign write_go = fill_valid && !pass_go && !fill_later && !read_go;
  assign fill_ready = pass_go || write_go;
  assign record_issued = (read_go && expand_read_row[0]) || (pass_go && fill_last);
  assign rec_pending = rec_valid || spare_valid || landing;

  // RING POINTERS
  // A passed beat moves both pointers, so the write pointer counts every arriving row and wraps at the end of
  // the first round.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rst_n || resume_start || cancel) begin
        write_row[c] <= '0;
        read_row[c] <= '0;
        held[c] <= '0;
        later[c] <= 1'b0;
      end else begin
        if ((read_go && expand_class == 3'(c)) || (pass_go && fill_class == 3'(c))) begin
          read_row[c] <= read_row[c] == POINTER_W'(RING_ROWS - 1) ? '0 : read_row[c] + 1'b1;
        end
        if (fill_ready && fill_class == 3'(c)) begin
          write_row[c] <= write_row[c] == POINTER_W'(RING_ROWS - 1) ? '0 : write_row[c] + 1'b1;
          if (write_row[c] == POINTER_W'(RING_ROWS - 1)) begin
            later[c] <= 1'b1;
          end
        end
        held[c] <= held[c] + HELD_W'(write_go && fill_class == 3'(c))
                           - HELD_W'(read_go && expand_class == 3'(c));
      end
    end
  end

  // MACRO
  logic [5:0] read_addr;
  logic [5:0] write_addr;

  assign read_addr = 6'(expand_class) * 6'(RING_ROWS) + 6'(expand_read_row);
  assign write_addr = 6'(fill_class) * 6'(RING_ROWS) + 6'(fill_write_row);

  ifr_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (read_go || write_go),
    .we    (write_go),
    .addr  (read_go ? read_addr : write_addr),
    .wdata (fill_data),
    .rdata (sram_rdata)
  );

  // OUTPUT QUEUE
  logic              in_valid;
  logic              in_last;
  logic [BEAT_W-1:0] in_data;
  logic              head_load;

  assign in_valid = landing || pass_go;
  assign in_last = landing ? landing_last : fill_last;
  assign in_data = landing ? sram_rdata : fill_data;
  assign head_load = !rec_valid || taken;

  always_ff @(posedge clk) begin
    if (!rst_n || resume_start || cancel) begin
      landing <= 1'b0;
      rec_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      landing <= read_go;
      if (head_load) begin
        rec_valid <= spare_valid || in_valid;
        spare_valid <= spare_valid && in_valid;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      landing_last <= expand_read_row[0];
    end
    if (head_load) begin
      rec_last <= spare_valid ? spare_last : in_last;
      rec_data <= spare_valid ? spare_data : in_data;
    end
    if (in_valid && (spare_valid || !head_load)) begin
      spare_last <= in_last;
      spare_data <= in_data;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid && !head_load |-> !spare_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_go |-> fill_held != HELD_W'(RING_ROWS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   fill_valid && fill_later && !fill_expanding |-> fill_held == HELD_W'(RING_ROWS));

endmodule
