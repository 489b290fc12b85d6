// Idle engine for power: reset, tag clear, then a window with no command and the AXI4-Lite port quiet.
`timescale 1ns/1ps
module ifr_idle_tb;

  // SETTINGS
  int    period_ps;
  int    reset_cycles;
  int    settle_cycles;
  int    window_cycles;
  int    clear_limit;
  string vcd;

  initial begin
    period_ps = 909;
    reset_cycles = 16;
    settle_cycles = 64;
    window_cycles = 2000;
    clear_limit = 1000;
    vcd = "idle.vcd";
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd));
  end

  // CLOCKS
  // Whole picoseconds, so that the period is exactly the level's. aclk is
  // divided by two and rises with clk.
  logic clk = 0;
  logic aclk = 0;
  longint edges = 0;

  initial begin
    #0.001;
    forever begin
      {clk, aclk} = {1'b1, ~aclk};
      edges++;
      #((period_ps / 2) / 1000.0);
      clk = 0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  // ENGINE PORTS
  logic         rst_n = 0;
  logic         aresetn = 0;
  logic         cmd_valid = 0;
  logic [1:0]   cmd_op = '0;
  logic [45:0]  cmd_addr = '0;
  logic         cmd_ready;
  logic         cmd_busy;
  logic         cmd_done;
  logic         cmd_done_cancelled;
  logic [1:0]   cmd_done_op;
  logic         walk_l2_valid = 0;
  logic         walk_l2_line_valid = 0;
  logic         walk_l2_last = 0;
  logic [45:0]  walk_l2_addr = '0;
  logic [2:0]   walk_l2_age = '0;
  logic         walk_l2_ready;
  logic         walk_l1i_valid = 0;
  logic         walk_l1i_line_valid = 0;
  logic         walk_l1i_last = 0;
  logic [45:0]  walk_l1i_addr = '0;
  logic [2:0]   walk_l1i_age = '0;
  logic         walk_l1i_ready;
  logic         mem_req_valid;
  logic         mem_req_ready = 1;
  logic         mem_req_write;
  logic         mem_req_last;
  logic [45:0]  mem_req_addr;
  logic [255:0] mem_req_data;
  logic         mem_rsp_valid = 0;
  logic         mem_rsp_ready;
  logic         mem_rsp_write = 0;
  logic         mem_rsp_last = 0;
  logic [255:0] mem_rsp_data = '0;
  logic [5:0]   pace_fq_level = '0;
  logic [9:0]   pace_latency = '0;
  logic         pf_l0_valid;
  logic         pf_l0_l1i;
  logic [45:0]  pf_l0_addr;
  logic         pf_l0_grant = 0;
  logic         pf_l1_valid;
  logic         pf_l1_l1i;
  logic [45:0]  pf_l1_addr;
  logic         pf_l1_grant = 0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ifr_engine dut (.*);

  // IDLE CHECK
  // Nothing may leave the engine in the window: a request, a prefetch, an
  // AXI4-Lite response or a command event would mean the engine is not idle.
  logic in_window = 0;
  int   faults = 0;

  always @(negedge clk) begin
    if (in_window) begin
      if (cmd_ready !== 1'b1 || cmd_busy !== 1'b0 || cmd_done !== 1'b0 || mem_req_valid !== 1'b0 ||
          pf_l0_valid !== 1'b0 || pf_l1_valid !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        if (faults < 10) begin
          $display("IDLE FAIL: port activity at clk edge %0d (cmd_ready %b cmd_busy %b mem_req_valid %b pf %b%b)",
                   edges, cmd_ready, cmd_busy, mem_req_valid, pf_l0_valid, pf_l1_valid);
        end
        faults++;
      end
    end
  end

  // SEQUENCE
  longint  window_start;
  realtime window_time;

  initial begin
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1;
    aresetn = 1;

    // the tag clear runs before cmd_ready rises
    fork
      begin
        wait (cmd_ready === 1'b1);
      end
      begin
        repeat (clear_limit) @(negedge clk);
        $display("IDLE FAIL: cmd_ready still %b %0d cycles after reset", cmd_ready, clear_limit);
        $finish;
      end
    join_any
    disable fork;
    $display("IDLE cmd_ready at clk edge %0d", edges);

    repeat (settle_cycles) @(negedge clk);
    $dumpfile(vcd);
    $dumpvars(0, dut);
    in_window = 1;
    window_start = edges;
    window_time = $realtime;
    repeat (window_cycles) @(negedge clk);
    in_window = 0;
    $display("IDLE window of %0d clk cycles at %0d ps, %.3f to %.3f ns (clk edges %0d to %0d)", edges - window_start,
             period_ps, window_time, $realtime, window_start, edges);
    $dumpflush;
    if (faults == 0) begin
      $display("IDLE PASS");
    end else begin
      $display("IDLE FAIL: %0d cycles with port activity", faults);
    end
    $finish;
  end

endmodule
