// Instruction-footprint save/restore engine of one core.
module ifr_engine
  import ifr_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   aclk,
  input  logic                   aresetn,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // TAG WALKS, LANE 0 FROM THE L2
  input  logic                   walk_l2_valid,
  output logic                   walk_l2_ready,
  input  logic                   walk_l2_line_valid,
  input  logic                   walk_l2_last,
  input  logic [LINE_W-1:0]      walk_l2_addr,
  input  logic [AGE_W-1:0]       walk_l2_age,

  // TAG WALKS, LANE 1 FROM THE L1I
  input  logic                   walk_l1i_valid,
  output logic                   walk_l1i_ready,
  input  logic                   walk_l1i_line_valid,
  input  logic                   walk_l1i_last,
  input  logic [LINE_W-1:0]      walk_l1i_addr,
  input  logic [AGE_W-1:0]       walk_l1i_age,

  // MEMORY LINK REQUESTS
  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic                   mem_req_write,
  output logic                   mem_req_last,
  output logic [LINE_W-1:0]      mem_req_addr,
  output logic [BEAT_W-1:0]      mem_req_data,

  // MEMORY LINK RESPONSES
  input  logic                   mem_rsp_valid,
  output logic                   mem_rsp_ready,
  input  logic                   mem_rsp_write,
  input  logic                   mem_rsp_last,
  input  logic [BEAT_W-1:0]      mem_rsp_data,

  // PACING FEEDBACK
  input  logic [5:0]             pace_fq_level,
  input  logic [9:0]             pace_latency,

  // PREFETCH PORT
  output logic                   pf_l0_valid,
  input  logic                   pf_l0_grant,
  output logic [LINE_W-1:0]      pf_l0_addr,
  output logic                   pf_l0_l1i,
  output logic                   pf_l1_valid,
  input  logic                   pf_l1_grant,
  output logic [LINE_W-1:0]      pf_l1_addr,
  output logic                   pf_l1_l1i,

  // COMMANDS
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [1:0]             cmd_op,
  input  logic [LINE_W-1:0]      cmd_addr,
  output logic                   cmd_busy,
  output logic                   cmd_done,
  output logic [1:0]             cmd_done_op,
  output logic                   cmd_done_cancelled,

  // AXI4-LITE
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [7:0]             s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp
);

endmodule
