// Instruction-footprint save/restore engine of one core.
module ifr_engine
  import ifr_pkg::*;
#(
  parameter int NUM_CLASSES = 6
) (
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   aclk,
  input  logic                   aresetn,

  // TEST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic axi_rst_n;

  ifr_sync u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  ifr_sync u_aresetn_sync (
    .clk      (aclk),
    .async_in (aresetn),
    .sync_out (axi_rst_n)
  );

  // Scan chains are stitched after placement, so the RTL leaves scan_en and
  // scan_in unread and ties the outputs low.
  assign scan_out = '0;

  // CONTROL
  logic              clear_start;
  logic              clear_busy;
  logic              save_start;
  logic [LINE_W-1:0] save_base;
  logic              walk_open;
  logic              walk_done;
  logic              table_idle;
  logic              unload_start;
  logic              unload_done;
  logic              flush_start;
  logic              save_done;
  logic              resume_start;
  logic [LINE_W-1:0] resume_base;
  logic              cancel;
  logic              rd_idle;
  logic              resume_fed;
  logic              expand_idle;
  logic              pf_idle;
  logic              clearing;
  logic              saving;
  logic              resuming;
  logic [31:0]       last_save_cycles;
  logic [31:0]       last_restore_cycles;

  ifr_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_op              (cmd_op),
    .cmd_addr            (cmd_addr),
    .cmd_busy            (cmd_busy),
    .cmd_done            (cmd_done),
    .cmd_done_op         (cmd_done_op),
    .cmd_done_cancelled  (cmd_done_cancelled),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .save_start          (save_start),
    .save_base           (save_base),
    .walk_open           (walk_open),
    .walk_done           (walk_done),
    .table_idle          (table_idle),
    .unload_start        (unload_start),
    .unload_done         (unload_done),
    .flush_start         (flush_start),
    .save_done           (save_done),
    .resume_start        (resume_start),
    .resume_base         (resume_base),
    .cancel              (cancel),
    .rd_idle             (rd_idle),
    .resume_fed          (resume_fed),
    .expand_idle         (expand_idle),
    .pf_idle             (pf_idle),
    .clearing            (clearing),
    .saving              (saving),
    .resuming            (resuming),
    .last_save_cycles    (last_save_cycles),
    .last_restore_cycles (last_restore_cycles)
  );

  // REGISTERS
  logic                     csr_req;
  logic                     csr_write;
  logic [5:0]               csr_addr;
  logic [31:0]              csr_wdata;
  logic [3:0]               csr_wstrb;
  logic                     csr_ack;
  logic [31:0]              csr_rdata;
  logic                     csr_error;
  logic                     csr_up;
  logic [3*NUM_CLASSES-1:0] class_bound;
  logic                     pace_enable;
  logic [7:0]               pace_rate;
  logic [7:0]               pace_burst;
  logic [5:0]               pace_fq_threshold;
  logic [9:0]               pace_lat_threshold;
  logic [1:0]               lines_q;
  logic                     update_q;
  logic                     evict_q;
  logic                     rec_out_q;
  logic                     rec_in_q;
  logic [1:0]               prefetch_q;
  logic                     pace_stall_q;
  logic                     trim_q;

  ifr_axil u_axil (
    .aclk          (aclk),
    .aresetn       (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .csr_error     (csr_error),
    .csr_up        (csr_up)
  );

  ifr_csr #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_csr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),
    .csr_error           (csr_error),
    .csr_up              (csr_up),
    .cmd_busy            (cmd_busy),
    .saving              (saving),
    .resuming            (resuming),
    .clearing            (clearing),
    .last_save_cycles    (last_save_cycles),
    .last_restore_cycles (last_restore_cycles),
    .save_start          (save_start),
    .resume_start        (resume_start),
    .lines_q             (lines_q),
    .update_q            (update_q),
    .evict_q             (evict_q),
    .rec_out_q           (rec_out_q),
    .rec_in_q            (rec_in_q),
    .prefetch_q          (prefetch_q),
    .pace_stall_q        (pace_stall_q),
    .trim_q              (trim_q),
    .class_bound         (class_bound),
    .pace_enable         (pace_enable),
    .pace_rate           (pace_rate),
    .pace_burst          (pace_burst),
    .pace_fq_threshold   (pace_fq_threshold),
    .pace_lat_threshold  (pace_lat_threshold)
  );

  // SAVE SIDE
  logic [1:0]                 line_valid;
  logic [1:0][REGION_W-1:0]   line_region;
  logic [1:0][5:0]            line_index;
  logic [1:0][AGE_W-1:0]      line_age;
  logic [2:0][1:0]            free_slots;
  logic [1:0]                 new_region;
  logic                       read_valid;
  logic [SET_W-1:0]           read_set;
  logic                       compare_valid;
  logic [REGION_W-1:0]        compare_region;
  logic [MAP_W-1:0]           compare_bits;
  logic [AGE_W-1:0]           compare_stamp;
  logic                       write_valid;
  logic [REGION_W-1:0]        write_region;
  logic [MAP_W-1:0]           write_bits;
  logic [AGE_W-1:0]           write_age;
  logic                       scan_active;
  logic                       scan_clear;
  logic [SET_W-1:0]           scan_set;
  logic [WAYS-1:0]            scan_pick;
  logic [WAYS-1:0]            scan_valid;
  logic [WAYS-1:0][AGE_W-1:0] scan_stamp;
  logic [TAG_W-1:0]           scan_tag;
  logic [MAP_W-1:0]           scan_map;
  logic                       ent_valid;
  logic                       ent_ready;
  logic [2:0]                 ent_class;
  logic [REGION_W-1:0]        ent_region;
  logic [MAP_W-1:0]           ent_map;

  ifr_intake u_intake (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .walk_l2_valid       (walk_l2_valid),
    .walk_l2_ready       (walk_l2_ready),
    .walk_l2_line_valid  (walk_l2_line_valid),
    .walk_l2_last        (walk_l2_last),
    .walk_l2_addr        (walk_l2_addr),
    .walk_l2_age         (walk_l2_age),
    .walk_l1i_valid      (walk_l1i_valid),
    .walk_l1i_ready      (walk_l1i_ready),
    .walk_l1i_line_valid (walk_l1i_line_valid),
    .walk_l1i_last       (walk_l1i_last),
    .walk_l1i_addr       (walk_l1i_addr),
    .walk_l1i_age        (walk_l1i_age),
    .save_start          (save_start),
    .walk_open           (walk_open),
    .walk_done           (walk_done),
    .lines_q             (lines_q),
    .line_valid          (line_valid),
    .line_region         (line_region),
    .line_index          (line_index),
    .line_age            (line_age),
    .free_slots          (free_slots),
    .new_region          (new_region)
  );

  ifr_coalesce u_coalesce (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .line_valid     (line_valid),
    .line_region    (line_region),
    .line_index     (line_index),
    .line_age       (line_age),
    .free_slots     (free_slots),
    .new_region     (new_region),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .compare_valid  (compare_valid),
    .compare_region (compare_region),
    .compare_bits   (compare_bits),
    .compare_stamp  (compare_stamp),
    .write_valid    (write_valid),
    .write_region   (write_region),
    .write_bits     (write_bits),
    .write_age      (write_age),
    .table_idle     (table_idle)
  );

  ifr_table u_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .compare_valid  (compare_valid),
    .compare_region (compare_region),
    .compare_bits   (compare_bits),
    .compare_stamp  (compare_stamp),
    .write_valid    (write_valid),
    .write_region   (write_region),
    .write_bits     (write_bits),
    .write_age      (write_age),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .scan_active    (scan_active),
    .scan_clear     (scan_clear),
    .scan_set       (scan_set),
    .scan_pick      (scan_pick),
    .scan_valid     (scan_valid),
    .scan_stamp     (scan_stamp),
    .scan_tag       (scan_tag),
    .scan_map       (scan_map),
    .update_q       (update_q),
    .evict_q        (evict_q)
  );

  ifr_unload #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_unload (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .class_bound  (class_bound),
    .unload_start (unload_start),
    .unload_done  (unload_done),
    .scan_active  (scan_active),
    .scan_clear   (scan_clear),
    .scan_set     (scan_set),
    .scan_pick    (scan_pick),
    .scan_valid   (scan_valid),
    .scan_stamp   (scan_stamp),
    .scan_tag     (scan_tag),
    .scan_map     (scan_map),
    .ent_valid    (ent_valid),
    .ent_ready    (ent_ready),
    .ent_class    (ent_class),
    .ent_region   (ent_region),
    .ent_map      (ent_map)
  );

  // LINK SIDE
  logic              row_valid;
  logic              row_ready;
  logic [BEAT_W-1:0] row_data;
  logic              wbuf_read;
  logic              wbuf_grant;
  logic              wbuf_has_record;
  logic [BEAT_W-1:0] wbuf_data;
  logic              fill_valid;
  logic              fill_ready;
  logic [2:0]        fill_class;
  logic              fill_last;
  logic [BEAT_W-1:0] fill_data;
  logic [2:0]        expand_class;
  logic              expand_active;
  logic              record_issued;
  logic              rec_pending;
  logic              rec_valid;
  logic              rec_ready;
  logic              rec_last;
  logic [BEAT_W-1:0] rec_data;

  ifr_pack #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_pack (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .save_start  (save_start),
    .flush_start (flush_start),
    .ent_valid   (ent_valid),
    .ent_ready   (ent_ready),
    .ent_class   (ent_class),
    .ent_region  (ent_region),
    .ent_map     (ent_map),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_data    (row_data)
  );

  ifr_wbuf u_wbuf (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .wbuf_read       (wbuf_read),
    .wbuf_grant      (wbuf_grant),
    .wbuf_has_record (wbuf_has_record),
    .wbuf_data       (wbuf_data)
  );

  ifr_mem_if #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_mem_if (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .save_start      (save_start),
    .save_base       (save_base),
    .save_done       (save_done),
    .resume_start    (resume_start),
    .resume_base     (resume_base),
    .cancel          (cancel),
    .rd_idle         (rd_idle),
    .resume_fed      (resume_fed),
    .wbuf_read       (wbuf_read),
    .wbuf_grant      (wbuf_grant),
    .wbuf_has_record (wbuf_has_record),
    .wbuf_data       (wbuf_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_class      (fill_class),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .expand_class    (expand_class),
    .expand_active   (expand_active),
    .record_issued   (record_issued),
    .rec_pending     (rec_pending),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_last    (mem_req_last),
    .mem_req_addr    (mem_req_addr),
    .mem_req_data    (mem_req_data),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_write   (mem_rsp_write),
    .mem_rsp_last    (mem_rsp_last),
    .mem_rsp_data    (mem_rsp_data),
    .rec_out_q       (rec_out_q),
    .rec_in_q        (rec_in_q)
  );

  ifr_rbuf #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_rbuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .resume_start  (resume_start),
    .cancel        (cancel),
    .expand_class  (expand_class),
    .expand_active (expand_active),
    .record_issued (record_issued),
    .rec_pending   (rec_pending),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_class    (fill_class),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_last      (rec_last),
    .rec_data      (rec_data)
  );

  // RESUME SIDE
  logic [1:0]        line_allow;
  logic [1:0]        line_want;
  logic [1:0]        lane_free;
  logic [1:0]        lane_push;
  logic [LINE_W-1:0] lane0_addr;
  logic [LINE_W-1:0] lane1_addr;
  logic [1:0]        lane_l1i;

  ifr_expand u_expand (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .cancel      (cancel),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_last    (rec_last),
    .rec_data    (rec_data),
    .line_allow  (line_allow),
    .line_want   (line_want),
    .lane_free   (lane_free),
    .lane_push   (lane_push),
    .lane0_addr  (lane0_addr),
    .lane1_addr  (lane1_addr),
    .lane_l1i    (lane_l1i),
    .expand_idle (expand_idle)
  );

  ifr_pacer u_pacer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pace_enable        (pace_enable),
    .pace_rate          (pace_rate),
    .pace_burst         (pace_burst),
    .pace_fq_threshold  (pace_fq_threshold),
    .pace_lat_threshold (pace_lat_threshold),
    .pace_fq_level      (pace_fq_level),
    .pace_latency       (pace_latency),
    .resuming           (resuming),
    .line_want          (line_want),
    .line_allow         (line_allow),
    .pace_stall_q       (pace_stall_q),
    .trim_q             (trim_q)
  );

  ifr_pf_port u_pf_port (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cancel      (cancel),
    .lane_free   (lane_free),
    .lane_push   (lane_push),
    .lane0_addr  (lane0_addr),
    .lane1_addr  (lane1_addr),
    .lane_l1i    (lane_l1i),
    .pf_l0_valid (pf_l0_valid),
    .pf_l0_grant (pf_l0_grant),
    .pf_l0_addr  (pf_l0_addr),
    .pf_l0_l1i   (pf_l0_l1i),
    .pf_l1_valid (pf_l1_valid),
    .pf_l1_grant (pf_l1_grant),
    .pf_l1_addr  (pf_l1_addr),
    .pf_l1_l1i   (pf_l1_l1i),
    .pf_idle     (pf_idle),
    .prefetch_q  (prefetch_q)
  );

endmodule
