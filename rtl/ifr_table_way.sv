// One way of the region table: tag and map macros, tag compare and entry select.
module ifr_table_way
  import ifr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // MACRO ACCESS
  input  logic                 tag_ce,
  input  logic                 tag_we,
  input  logic                 map_ce,
  input  logic                 map_we,
  input  logic [SET_W-1:0]     addr,
  input  logic [63:0]          tag_wdata,
  input  logic [MAP_W-1:0]     map_wdata,

  // COMPARE
  input  logic                 compare,
  input  logic [TAG_W-1:0]     compare_tag,
  input  logic                 bypass,         // the update being written holds this way
  output logic                 hit,
  output logic                 entry_valid,
  output logic [AGE_W-1:0]     entry_stamp,

  // ENTRY SELECT
  input  logic                 pick,           // scan takes this way's entry
  output logic [TAG_W-1:0]     pick_tag,
  output logic [MAP_W-1:0]     select_map
);

  // MACROS
  logic [63:0]      tag_rdata;
  logic [MAP_W-1:0] map_rdata;

  ifr_sram_256x64 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  ifr_sram_256x128 u_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (addr),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  // TAG COMPARE
  // The bypassed way holds another region of this set, so it never hits.
  logic [TAG_W-1:0] raw_tag;

  assign raw_tag = tag_rdata[TAG_W-1:0];
  assign entry_valid = tag_rdata[TAGW_VALID];
  assign entry_stamp = tag_rdata[TAGW_STAMP_LSB +: AGE_W];
  assign hit = compare & ~bypass & entry_valid & (raw_tag == compare_tag);

  // ENTRY SELECT
  assign select_map = (hit | pick) ? map_rdata : '0;
  assign pick_tag = pick ? raw_tag : '0;

  // CHECKS
  logic read_last;    // read data is valid this cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= tag_ce & ~tag_we & map_ce & ~map_we;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      a_compare_read: assert (!(compare || pick) || read_last);
      a_tag_word: assert (!(compare || pick) || (tag_rdata[63:TAGW_VALID+1] == '0));
    end
  end

endmodule
