// Counts the clk edges on which each SRAM macro is selected, and why the table macros are, bound into the design.
module ifr_select_count (
  input logic clk,
  input logic ce
);

  longint edges = 0;
  longint selected = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce === 1'b1) begin
      selected <= selected + 1;
    end
  end

  final begin
    $display("SELECT %m %0d of %0d", selected, edges);
  end

endmodule

// The table's select terms: update reads and writes, the tag clear after reset and the unloader's scan.
module ifr_table_select_count #(
  parameter int WAYS = 4
) (
  input logic            clk,
  input logic            read_valid,
  input logic [WAYS-1:0] write_now,
  input logic            clear_busy,
  input logic            scan_active,
  input logic            scan_clear
);

  longint reads = 0;
  longint writes [WAYS] = '{default: 0};
  longint clears = 0;
  longint scans = 0;
  longint scan_clears = 0;

  always @(posedge clk) begin
    reads <= reads + (read_valid === 1'b1);
    for (int way = 0; way < WAYS; way++) begin
      writes[way] <= writes[way] + (write_now[way] === 1'b1);
    end
    clears <= clears + (clear_busy === 1'b1);
    scans <= scans + (scan_active === 1'b1);
    scan_clears <= scan_clears + (scan_active === 1'b1 && scan_clear === 1'b1);
  end

  final begin
    $display("TABLE update reads %0d, writes by way %0d %0d %0d %0d, tag clear %0d, scan %0d of which %0d clear a set",
             reads, writes[0], writes[1], writes[2], writes[3], clears, scans, scan_clears);
  end

endmodule

bind ifr_sram_256x64 ifr_select_count u_select_count (.clk(clk), .ce(ce));
bind ifr_sram_256x128 ifr_select_count u_select_count (.clk(clk), .ce(ce));
bind ifr_sram_64x256 ifr_select_count u_select_count (.clk(clk), .ce(ce));
bind ifr_table ifr_table_select_count #(.WAYS(ifr_pkg::WAYS)) u_select_count (.*);
