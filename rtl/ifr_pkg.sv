// Shared widths and record layout of the footprint engine.
package ifr_pkg;

  // ADDRESS FIELDS
  localparam int LINE_W = 46;     // physical address bits 51:6
  localparam int REGION_W = 40;   // physical address bits 51:12
  localparam int SET_W = 8;
  localparam int TAG_W = 32;
  localparam int AGE_W = 3;
  localparam int MAP_W = 128;
  localparam int WAYS = 4;

  // TAG WORD
  localparam int TAGW_STAMP_LSB = 32;
  localparam int TAGW_VALID = 35;

  // RECORDS
  localparam int ENTRY_W = REGION_W + MAP_W;   // 168
  localparam int RECORD_W = 512;
  localparam int BEAT_W = 256;
  localparam int ENTRIES_PER_RECORD = 3;
  localparam int CLASS_STRIDE = 342;            // records reserved for each class stream
  localparam logic [2:0] DESC_CLASS = 3'd7;     // header class code of the descriptor

  // COMMANDS
  localparam logic [1:0] OP_SAVE = 2'd0;
  localparam logic [1:0] OP_RESUME = 2'd1;
  localparam logic [1:0] OP_ABORT = 2'd2;

  localparam int SCAN_CHAINS = 8;

endpackage
