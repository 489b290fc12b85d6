`timescale 1ns/1ps

module ifr_write_turn_tb;

  localparam int CLASSES = 6;
  localparam int CLEAR_LIMIT = 600;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int SAVE_LIMIT = 20000;

  localparam logic [1:0] OP_SAVE = 2'd0;

  localparam logic [45:0] SAVE_BASE = 46'h0000_0080_0000;
  localparam logic [39:0] REGION_BASE = 40'h00_4321_0000;

  // FOOTPRINT
  // One line in each of 240 regions, all of age 0 and so of class 0, one
  // region to a set up to set 239. The save writes 80 records and the
  // descriptor, far more than the 32 that the write buffer holds.
  localparam int REGIONS = 240;
  localparam int RECORDS = REGIONS / 3;

  // RELEASES
  // The link is held until the write buffer and the packer are full, and then
  // takes exactly one record at each release. The fill wait is far longer than
  // the walk and the unload of the 99 entries that fill them take, and each
  // pause gives the packer time to complete its next record.
  localparam int FILL_WAIT = 1500;
  localparam int PAUSE = 40;
  localparam int RELEASES = 10;
  localparam int ACK_LATENCY = 12;

  // CLOCKS
  // aclk rises with every second rising edge of clk, and the bench drives its
  // inputs a quarter period after a rising edge.
  real     period_ns;
  realtime last_rise;
  logic    clk;
  logic    aclk;
  logic    aclk_phase;
  string   test;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    aclk = 0;
    aclk_phase = 0;
    last_rise = 0;
    forever begin
      #(period_ns / 2.0);
      aclk_phase = !aclk_phase;
      {clk, aclk} = {1'b1, aclk_phase};
      last_rise = $realtime;
      #(period_ns / 2.0);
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
  logic         walk_l1i_valid, walk_l1i_ready;
  logic         mem_req_valid, mem_req_ready, mem_req_write, mem_req_last;
  logic [45:0]  mem_req_addr;
  logic [255:0] mem_req_data;
  logic         mem_rsp_valid, mem_rsp_ready, mem_rsp_write, mem_rsp_last;
  logic         pf_l0_valid, pf_l0_l1i, pf_l1_valid, pf_l1_l1i;
  logic [45:0]  pf_l0_addr, pf_l1_addr;
  logic         cmd_valid, cmd_ready, cmd_busy, cmd_done, cmd_done_cancelled;
  logic [1:0]   cmd_op, cmd_done_op;
  logic [45:0]  cmd_addr;
  logic         s_axi_awready, s_axi_wready, s_axi_bvalid;
  logic         s_axi_arready, s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_bresp, s_axi_rresp;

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
    .walk_l1i_line_valid(1'b0),
    .walk_l1i_last      (1'b1),
    .walk_l1i_addr      (46'h0),
    .walk_l1i_age       (3'd0),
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
    .mem_rsp_data       (256'h0),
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
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (8'h00),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (1'b1),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp)
  );

  // EDGES
  // Edge k is the rising edge of clk after which edge_count is k. A process
  // at a rising edge, or at the falling edge before it, names it edge_count + 1.
  longint edge_count;

  initial edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ERRORS
  int errors;

  initial errors = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s: %s (edge %0d)", test, message, edge_count);
    errors++;
  endfunction

  task automatic finish();
    repeat (4) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (errors >= 20) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  task automatic drive_point();
    if (clk !== 1'b1) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end else if ($realtime == last_rise) begin
      #(period_ns / 4.0);
    end
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  // WALK LANE 0
  // Lane 1 offers only its end-of-walk transfer.
  logic [45:0] walk_lines [$];
  int          walk_index;
  bit          walk_on;

  initial begin
    walk_l2_valid = 0;
    walk_l2_line_valid = 0;
    walk_l2_last = 0;
    walk_l2_addr = '0;
    walk_l2_age = '0;
    walk_index = 0;
    walk_on = 0;
  end

  assign walk_l1i_valid = walk_on;

  always @(posedge clk) begin
    if (!rst_n || !walk_on) begin
      walk_l2_valid <= 0;
    end else begin
      if (walk_l2_valid && walk_l2_ready)
        walk_index++;
      walk_l2_valid <= walk_index <= walk_lines.size();
      walk_l2_line_valid <= walk_index < walk_lines.size();
      walk_l2_last <= walk_index == walk_lines.size();
      walk_l2_addr <= walk_index < walk_lines.size() ? walk_lines[walk_index] : '0;
    end
  end

  // MEMORY SIDE
  // Requests are taken while link_ready is set. Each write is acknowledged
  // ACK_LATENCY cycles after its second beat, in order.
  logic         link_ready;
  logic [511:0] image [logic [45:0]];
  longint       ack_due [$];
  bit           write_open;
  logic [45:0]  write_addr;
  logic [255:0] write_low;
  int           writes;
  int           reads;

  assign mem_req_ready = link_ready;

  initial begin
    link_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_write = 1;
    mem_rsp_last = 1;
    write_open = 0;
    writes = 0;
    reads = 0;
  end

  always @(posedge clk) begin
    longint now;
    now = edge_count + 1;
    if (!rst_n) begin
      ack_due.delete();
      write_open = 0;
      mem_rsp_valid <= 0;
    end else begin
      if (mem_rsp_valid && mem_rsp_ready)
        void'(ack_due.pop_front());
      if (mem_req_valid && mem_req_ready) begin
        if (!mem_req_write) begin
          reads++;
        end else if (!mem_req_last) begin
          if (write_open)
            fail("a write opened before the last one had its second beat");
          write_open = 1;
          write_addr = mem_req_addr;
          write_low = mem_req_data;
        end else begin
          if (!write_open || mem_req_addr != write_addr)
            fail($sformatf("second write beat at line %h without its first", mem_req_addr));
          write_open = 0;
          image[mem_req_addr] = {mem_req_data, write_low};
          writes++;
          ack_due.push_back(now + ACK_LATENCY);
        end
      end
      mem_rsp_valid <= ack_due.size() > 0 && ack_due[0] <= now;
    end
  end

  // WRITE REQUEST TIMES
  // The edge that takes the second beat of a write, and the first edge after
  // it at which the next write request is offered.
  longint second_taken;
  longint next_offered;

  initial begin
    second_taken = -1;
    next_offered = -1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (mem_req_valid && mem_req_ready && mem_req_write && mem_req_last) begin
        second_taken = edge_count + 1;
        next_offered = -1;
      end else if (mem_req_valid && second_taken >= 0 && next_offered < 0) begin
        next_offered = edge_count + 1;
      end
    end
  end

  // COMMAND PORT
  task automatic command_save();
    int waited;
    drive_point();
    cmd_op = OP_SAVE;
    cmd_addr = SAVE_BASE;
    cmd_valid = 1;
    waited = 0;
    @(negedge clk);
    while (!cmd_ready) begin
      waited++;
      if (waited > 100) begin
        fail("the save command was not taken");
        break;
      end
      @(negedge clk);
    end
    drive_point();
    cmd_valid = 0;
  endtask

  // RESET
  task automatic reset_engine();
    int waited;
    drive_point();
    rst_n = 0;
    aresetn = 0;
    wait_edges(8);
    drive_point();
    rst_n = 1;
    aresetn = 1;
    waited = 0;
    @(negedge clk);
    while (!cmd_ready) begin
      waited++;
      if (waited > CLEAR_LIMIT) begin
        fail("cmd_ready did not rise after the table clear");
        break;
      end
      @(negedge clk);
    end
  endtask

  // SAVED RECORDS
  function automatic void check_save_area();
    logic [511:0] record;
    logic [39:0]  region;
    bit           seen [logic [39:0]];
    int           entries;

    if (!image.exists(SAVE_BASE)) begin
      fail("no descriptor written");
      return;
    end
    record = image[SAVE_BASE];
    if (record[2:0] != 3'd7 || record[15:3] != '0)
      fail($sformatf("descriptor header %h", record[15:0]));
    for (int c = 0; c < CLASSES; c++) begin
      if (record[16 + 16 * c +: 16] != (c == 0 ? RECORDS : 0))
        fail($sformatf("descriptor gives %0d records of class %0d", record[16 + 16 * c +: 16], c));
    end
    if (record[511:16 + 16 * CLASSES] != '0)
      fail("descriptor bits above the counts are set");

    entries = 0;
    for (int k = 0; k < RECORDS; k++) begin
      if (!image.exists(SAVE_BASE + 46'(1 + k))) begin
        fail($sformatf("class 0 record %0d was not written", k));
        continue;
      end
      record = image[SAVE_BASE + 46'(1 + k)];
      if (record[2:0] != 3'd0 || record[4:3] != 2'd3 || record[7:5] != '0)
        fail($sformatf("class 0 record %0d has header %h", k, record[7:0]));
      for (int e = 0; e < 3; e++) begin
        region = record[8 + 168 * e +: 40];
        if (region < REGION_BASE || region >= REGION_BASE + 40'(REGIONS) || seen.exists(region))
          fail($sformatf("class 0 record %0d entry %0d holds region %h", k, e, region));
        seen[region] = 1;
        entries++;
      end
    end
    if (writes != RECORDS + 1)
      fail($sformatf("%0d records written, %0d expected", writes, RECORDS + 1));
    if (reads != 0)
      fail($sformatf("%0d read requests in a save", reads));
    $display("%0d records written, %0d entries", writes, entries);
  endfunction

  // TEST
  // The write buffer's single port serves the packer and the link side. When
  // both want it in one cycle, the side that lost the previous such cycle wins.
  // Here the buffer is full and the link holds a write request, so the packer
  // waits with a complete record. A release takes that request. The link then
  // reads the next record's first row, which frees a row, and in the next cycle
  // it wants the second row while the packer wants the freed one. That is the
  // only cycle of the release in which both want the port: the link holds the
  // second row's request until the first row has been read, and the buffer is
  // full again once the packer has written. The next request is therefore one
  // cycle later when the packer wins than when the link does, and the two take
  // turns from one release to the next.
  longint delays [$];

  task automatic release_one();
    int waited;
    drive_point();
    link_ready = 1;
    waited = 0;
    @(negedge clk);
    while (second_taken < 0 || edge_count != second_taken) begin
      waited++;
      if (waited > 16) begin
        fail("a released write was not taken within 16 cycles");
        break;
      end
      @(negedge clk);
    end
    link_ready = 0;
    waited = 0;
    while (next_offered < 0) begin
      waited++;
      if (waited > 16) begin
        fail("no write request within 16 cycles of a release");
        return;
      end
      @(negedge clk);
    end
    delays.push_back(next_offered - second_taken);
    $display("release %0d: second beat taken at edge %0d, next request offered at edge %0d",
             delays.size(), second_taken, next_offered);
  endtask

  task automatic run_turns();
    longint low;
    longint high;
    int     waited;

    walk_lines.delete();
    for (int k = 0; k < REGIONS; k++)
      walk_lines.push_back({REGION_BASE + 40'(k), 6'(k % 64)});

    walk_index = 0;
    walk_on = 1;
    command_save();

    waited = 0;
    @(negedge clk);
    while (!mem_req_valid) begin
      waited++;
      if (waited > FILL_WAIT) begin
        fail("no write request during the fill wait");
        return;
      end
      @(negedge clk);
    end
    wait_edges(FILL_WAIT);
    if (!mem_req_valid || !mem_req_write || mem_req_last)
      fail("the held request is not a write's first beat");

    for (int r = 0; r < RELEASES; r++) begin
      second_taken = -1;
      release_one();
      wait_edges(PAUSE);
    end

    low = delays[0];
    high = delays[0];
    foreach (delays[r]) begin
      if (delays[r] < low)
        low = delays[r];
      if (delays[r] > high)
        high = delays[r];
    end
    if (delays.size() != RELEASES || high != low + 1)
      fail($sformatf("request delays after a release run from %0d to %0d cycles over %0d releases, expected two values one cycle apart",
                     low, high, delays.size()));
    for (int r = 1; r < delays.size(); r++) begin
      if (delays[r] == delays[r - 1])
        fail($sformatf("releases %0d and %0d both gave a delay of %0d cycles, so one side won the port twice in a row",
                       r, r + 1, delays[r]));
    end

    drive_point();
    link_ready = 1;
    waited = 0;
    @(negedge clk);
    while (!(cmd_done && cmd_done_op == OP_SAVE)) begin
      waited++;
      if (waited > SAVE_LIMIT) begin
        fail("the save did not complete");
        break;
      end
      @(negedge clk);
    end
    walk_on = 0;
    check_save_area();
  endtask

  initial begin
    rst_n = 0;
    aresetn = 0;
    cmd_valid = 0;
    cmd_op = OP_SAVE;
    cmd_addr = '0;
    if (!$value$plusargs("test=%s", test))
      test = "turns";
    reset_engine();
    case (test)
      "turns": run_turns();
      default: fail("unknown test");
    endcase
    finish();
  end

endmodule
