// Write buffer: a 64-row FIFO of records between the packer and the memory link.
module ifr_wbuf
  import ifr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // PACKER ROWS
  input  logic              row_valid,
  output logic              row_ready,
  input  logic [BEAT_W-1:0] row_data,

  // LINK READS
  input  logic              wbuf_read,
  output logic              wbuf_grant,
  output logic              wbuf_has_record,
  output logic [BEAT_W-1:0] wbuf_data
);

  localparam int ROWS = 64;

  logic [5:0] write_row;
  logic [5:0] read_row;
  logic [6:0] held;
  logic       write_turn;   // the packer wins the next cycle in which both want the port
  logic       write_want;

  // PORT ARBITRATION
  assign write_want = row_valid && held != 7'(ROWS);
  assign row_ready = write_want && (!wbuf_read || write_turn);
  assign wbuf_grant = wbuf_read && !row_ready;
  assign wbuf_has_record = held >= 7'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
      read_row <= '0;
      held <= '0;
      write_turn <= 1'b0;
    end else begin
      if (row_ready) begin
        write_row <= write_row + 6'd1;
      end
      if (wbuf_grant) begin
        read_row <= read_row + 6'd1;
      end
      held <= held + 7'(row_ready) - 7'(wbuf_grant);
      if (write_want && wbuf_read) begin
        write_turn <= !row_ready;
      end
    end
  end

  // MACRO
  ifr_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (row_ready || wbuf_grant),
    .we    (row_ready),
    .addr  (row_ready ? write_row : read_row),
    .wdata (row_data),
    .rdata (wbuf_data)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wbuf_read |-> held != 7'd0);

endmodule
