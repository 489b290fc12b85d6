`timescale 1ns/1ps

module ifr_xcheck_tb;

  localparam logic [45:0] BASE = 46'h0000_0042_0000;

  // CLOCKS
  logic clk;
  logic aclk;

  initial begin
    clk = 0;
    aclk = 0;
    // aclk toggles at every rising edge of clk, so its rising edges fall on clk's
    forever begin
      #0.5;
      {clk, aclk} = {1'b1, !aclk};
      #0.5;
      clk = 0;
    end
  end

  // ENGINE PORTS
  logic         rst_n;
  logic         aresetn;
  logic [7:0]   scan_out;
  logic         walk_l2_valid, walk_l2_ready, walk_l2_line_valid, walk_l2_last;
  logic [45:0]  walk_l2_addr;
  logic [2:0]   walk_l2_age;
  logic         walk_l1i_valid, walk_l1i_ready, walk_l1i_line_valid, walk_l1i_last;
  logic [45:0]  walk_l1i_addr;
  logic [2:0]   walk_l1i_age;
  logic         mem_req_valid, mem_req_ready, mem_req_write, mem_req_last;
  logic [45:0]  mem_req_addr;
  logic [255:0] mem_req_data;
  logic         mem_rsp_valid, mem_rsp_ready, mem_rsp_write, mem_rsp_last;
  logic [255:0] mem_rsp_data;
  logic         pf_l0_valid, pf_l0_l1i, pf_l1_valid, pf_l1_l1i;
  logic [45:0]  pf_l0_addr, pf_l1_addr;
  logic         cmd_valid, cmd_ready, cmd_busy, cmd_done, cmd_done_cancelled;
  logic [1:0]   cmd_op, cmd_done_op;
  logic [45:0]  cmd_addr;
  logic         s_axi_awready, s_axi_wready, s_axi_bvalid;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic         s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;
  logic [7:0]   s_axi_araddr;
  logic [31:0]  s_axi_rdata;

  ifr_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .aclk               (aclk),
    .aresetn            (aresetn),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out),
    .walk_l2_valid      (walk_l2_valid),
    .walk_l2_ready      (walk_l2_ready),
    .walk_l2_line_valid (walk_l2_line_valid),
    .walk_l2_last       (walk_l2_last),
    .walk_l2_addr       (walk_l2_addr),
    .walk_l2_age        (walk_l2_age),
    .walk_l1i_valid     (walk_l1i_valid),
    .walk_l1i_ready     (walk_l1i_ready),
    .walk_l1i_line_valid(walk_l1i_line_valid),
    .walk_l1i_last      (walk_l1i_last),
    .walk_l1i_addr      (walk_l1i_addr),
    .walk_l1i_age       (walk_l1i_age),
    .mem_req_valid      (mem_req_valid),
    .mem_req_ready      (mem_req_ready),
    .mem_req_write      (mem_req_write),
    .mem_req_last       (mem_req_last),
    .mem_req_addr       (mem_req_addr),
    .mem_req_data       (mem_req_data),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp_ready      (mem_rsp_ready),
    .mem_rsp_write      (mem_rsp_write),
    .mem_rsp_last       (mem_rsp_last),
    .mem_rsp_data       (mem_rsp_data),
    .pace_fq_level      (6'd0),
    .pace_latency       (10'd0),
    .pf_l0_valid        (pf_l0_valid),
    .pf_l0_grant        (1'b1),
    .pf_l0_addr         (pf_l0_addr),
    .pf_l0_l1i          (pf_l0_l1i),
    .pf_l1_valid        (pf_l1_valid),
    .pf_l1_grant        (1'b1),
    .pf_l1_addr         (pf_l1_addr),
    .pf_l1_l1i          (pf_l1_l1i),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_addr           (cmd_addr),
    .cmd_busy           (cmd_busy),
    .cmd_done           (cmd_done),
    .cmd_done_op        (cmd_done_op),
    .cmd_done_cancelled (cmd_done_cancelled),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (8'h00),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (32'h0),
    .s_axi_wstrb        (4'h0),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (1'b1),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp)
  );

  // KNOWN OUTPUTS
  // Each reset enters through a two-flop synchronizer, so its registers take
  // their reset values at the third edge that samples it low. Outputs are
  // checked from the next edge on.
  int  low_edges;
  int  alow_edges;
  bit  judge;
  bit  ajudge;
  int  unknown;
  longint edges;

  initial begin
    low_edges = 0;
    alow_edges = 0;
    judge = 0;
    ajudge = 0;
    unknown = 0;
    edges = 0;
  end

  task automatic expect_known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("XCHECK FAIL: %s is %b at clk edge %0d", name, value, edges);
    end
  endtask

  always @(posedge clk) begin
    edges++;
    if (judge) begin
      expect_known("walk_l2_ready", walk_l2_ready);
      expect_known("walk_l1i_ready", walk_l1i_ready);
      expect_known("mem_req_valid", mem_req_valid);
      expect_known("mem_req_write", mem_req_write);
      expect_known("mem_req_last", mem_req_last);
      expect_known("mem_rsp_ready", mem_rsp_ready);
      expect_known("pf_l0_valid", pf_l0_valid);
      expect_known("pf_l0_l1i", pf_l0_l1i);
      expect_known("pf_l1_valid", pf_l1_valid);
      expect_known("pf_l1_l1i", pf_l1_l1i);
      expect_known("cmd_ready", cmd_ready);
      expect_known("cmd_busy", cmd_busy);
      expect_known("cmd_done", cmd_done);
      expect_known("cmd_done_op", cmd_done_op);
      expect_known("cmd_done_cancelled", cmd_done_cancelled);
    end
    low_edges = rst_n ? 0 : low_edges + 1;
    if (low_edges == 3)
      judge = 1;
  end

  always @(posedge aclk) begin
    if (ajudge) begin
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_rresp", s_axi_rresp);
    end
    alow_edges = aresetn ? 0 : alow_edges + 1;
    if (alow_edges == 3)
      ajudge = 1;
  end

  // MEMORY SIDE
  // Writes are kept by line and acknowledged, reads return the kept record,
  // each after a few cycles and in request order.
  typedef struct {
    longint       due;
    logic         write;
    logic         last;
    logic [255:0] data;
  } beat_t;

  logic [255:0] lines [logic [45:0]][2];
  logic [255:0] low_beat;
  beat_t        responses [$];

  initial begin
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_write = 0;
    mem_rsp_last = 0;
    mem_rsp_data = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      responses.delete();
      mem_req_ready <= 0;
      mem_rsp_valid <= 0;
    end else begin
      if (mem_req_valid && mem_req_ready) begin
        if (mem_req_write && !mem_req_last) begin
          low_beat = mem_req_data;
        end else if (mem_req_write) begin
          lines[mem_req_addr][0] = low_beat;
          lines[mem_req_addr][1] = mem_req_data;
          responses.push_back('{edges + 12, 1'b1, 1'b1, '0});
        end else begin
          for (int beat = 0; beat < 2; beat++)
            responses.push_back('{edges + 12, 1'b0, beat == 1,
                                  lines.exists(mem_req_addr) ? lines[mem_req_addr][beat] : '0});
        end
      end
      if (mem_rsp_valid && mem_rsp_ready)
        void'(responses.pop_front());
      mem_req_ready <= 1;
      if (responses.size() > 0 && responses[0].due <= edges) begin
        mem_rsp_valid <= 1;
        mem_rsp_write <= responses[0].write;
        mem_rsp_last <= responses[0].last;
        mem_rsp_data <= responses[0].data;
      end else begin
        mem_rsp_valid <= 0;
      end
    end
  end

  // WALKS AND COMMANDS
  // Handshakes are sampled at the falling edge before the rising edge that
  // takes them, and inputs change a quarter period after a rising edge.
  task automatic after_edge();
    @(posedge clk);
    #0.25;
  endtask

  task automatic aclk_point();
    @(negedge clk);
    while (aclk)
      @(negedge clk);
  endtask

  task automatic offer(input bit lane, input bit line_valid, input bit last, input logic [45:0] addr,
                       input logic [2:0] age);
    bit taken;
    if (lane == 0)
      {walk_l2_valid, walk_l2_line_valid, walk_l2_last, walk_l2_addr, walk_l2_age} = {1'b1, line_valid, last, addr, age};
    else
      {walk_l1i_valid, walk_l1i_line_valid, walk_l1i_last, walk_l1i_addr, walk_l1i_age} = {1'b1, line_valid, last, addr, age};
    do begin
      @(negedge clk);
      taken = (lane == 0 ? walk_l2_ready : walk_l1i_ready) === 1'b1;
      after_edge();
    end while (!taken);
    if (lane == 0)
      walk_l2_valid = 0;
    else
      walk_l1i_valid = 0;
  endtask

  task automatic command(input logic [1:0] op);
    bit taken;
    cmd_valid = 1;
    cmd_op = op;
    cmd_addr = BASE;
    do begin
      @(negedge clk);
      taken = cmd_ready === 1'b1;
      after_edge();
    end while (!taken);
    cmd_valid = 0;
  endtask

  task automatic wait_done(input logic [1:0] op, input int limit);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (cmd_done === 1'b1)
        break;
      if (++waited > limit) begin
        $error("XCHECK FAIL: operation %0d did not complete within %0d cycles", op, limit);
        return;
      end
    end
    if (cmd_done_op !== op)
      $error("XCHECK FAIL: completion of operation %b, expected %0d", cmd_done_op, op);
    $display("operation %0d completed at clk edge %0d", op, edges + 1);
    after_edge();
  endtask

  task automatic read_id();
    int waited;
    bit address_taken;
    aclk_point();
    after_edge();
    s_axi_arvalid = 1;
    s_axi_araddr = 8'h00;
    s_axi_rready = 1;
    waited = 0;
    forever begin
      aclk_point();
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1)
        break;
      if (++waited > 100) begin
        $error("XCHECK FAIL: no response to the ID read");
        return;
      end
      after_edge();
      if (address_taken)
        s_axi_arvalid = 0;
    end
    if (s_axi_rdata[31:16] !== 16'h0001 || s_axi_rresp !== 2'b00)
      $error("XCHECK FAIL: ID read returned %h with response %b", s_axi_rdata, s_axi_rresp);
    after_edge();
    s_axi_rready = 0;
  endtask

  // SEQUENCE
  initial begin
    rst_n = 0;
    aresetn = 0;
    walk_l2_valid = 0;
    walk_l2_line_valid = 0;
    walk_l2_last = 0;
    walk_l2_addr = '0;
    walk_l2_age = '0;
    walk_l1i_valid = 0;
    walk_l1i_line_valid = 0;
    walk_l1i_last = 0;
    walk_l1i_addr = '0;
    walk_l1i_age = '0;
    cmd_valid = 0;
    cmd_op = 0;
    cmd_addr = '0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;

    // both resets at their minimum length
    fork
      begin
        repeat (4) after_edge();
        rst_n = 1;
      end
      begin
        repeat (4)
          @(posedge aclk);
        #0.25;
        aresetn = 1;
      end
    join

    // idle through the table clear
    repeat (300) after_edge();
    if (cmd_ready !== 1'b1)
      $error("XCHECK FAIL: cmd_ready is %b after the table clear", cmd_ready);

    // small save
    command(2'd0);
    fork
      begin
        offer(0, 1, 0, {40'h12_3456_7801, 6'd3}, 3'd2);
        offer(0, 1, 0, {40'h12_3456_7801, 6'd9}, 3'd0);
        offer(0, 1, 0, {40'h00_0000_0a02, 6'd63}, 3'd5);
        offer(0, 1, 1, {40'h3f_ffff_ff01, 6'd0}, 3'd7);
      end
      begin
        offer(1, 1, 0, {40'h12_3456_7801, 6'd3}, 3'd1);
        offer(1, 0, 0, '0, 3'd0);
        offer(1, 0, 1, '0, 3'd0);
      end
    join
    wait_done(2'd0, 2000);

    // resume of that save, then a register read
    command(2'd1);
    wait_done(2'd1, 2000);
    read_id();

    repeat (200) after_edge();
    if (unknown != 0)
      $error("XCHECK FAIL: %0d unknown control outputs after reset", unknown);
    else
      $display("XCHECK PASS: no control output unknown in %0d clk edges after reset", edges);
    $finish;
  end

  initial begin
    #20000;
    $error("XCHECK FAIL: timed out");
    $finish;
  end

endmodule
