diff -ruN a/rtl/ifr_engine.sv b/rtl/ifr_engine.sv
--- a/rtl/ifr_engine.sv
+++ b/rtl/ifr_engine.sv
@@ -450,6 +450,7 @@
   ifr_wbuf u_wbuf (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .test_mode       (test_mode),
     .row_valid       (row_valid),
     .row_ready       (row_ready),
     .row_data        (row_data),
@@ -464,6 +465,7 @@
   ) u_mem_if (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .test_mode       (test_mode),
     .save_start      (save_start),
     .save_base       (save_base),
     .save_done       (save_done),
@@ -506,6 +508,7 @@
   ) u_rbuf (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .test_mode     (test_mode),
     .resume_start  (resume_start),
     .cancel        (cancel),
     .expand_class  (expand_class),
diff -ruN a/rtl/ifr_mem_if.sv b/rtl/ifr_mem_if.sv
--- a/rtl/ifr_mem_if.sv
+++ b/rtl/ifr_mem_if.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              test_mode,
 
   // SAVE
   input  logic              save_start,
@@ -193,14 +194,27 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (wbuf_grant) begin
-      landing_beat <= second_due;
-    end
+  // The staging register loads only on a landing beat.
+  logic stage_clk;
+
+  ifr_clock_gate u_stage_gate (
+    .clk         (clk),
+    .enable      (landing),
+    .test_enable (test_mode),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
     if (landing) begin
       stage_beat <= landing_beat;
       stage_data <= wbuf_data;
     end
+  end
+
+  always_ff @(posedge clk) begin
+    if (wbuf_grant) begin
+      landing_beat <= second_due;
+    end
     for (int c = 0; c < NUM_CLASSES; c++) begin
       if (save_start) begin
         write_offset[c] <= stream_base(CLASS_W'(c));
@@ -483,7 +497,30 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Both queue places load only from the port while a read is open, or the
+  // head from the second place. The gates take these flop terms, since the
+  // port's valid arrives too late for a gate.
+  logic fill_enable;
+  logic fill_clk;
+  logic queue1_clk;
+
+  assign fill_enable = queue1_valid || reading;
+
+  ifr_clock_gate u_fill_gate (
+    .clk         (clk),
+    .enable      (fill_enable),
+    .test_enable (test_mode),
+    .gated_clk   (fill_clk)
+  );
+
+  ifr_clock_gate u_queue1_gate (
+    .clk         (clk),
+    .enable      (reading),
+    .test_enable (test_mode),
+    .gated_clk   (queue1_clk)
+  );
+
+  always_ff @(posedge fill_clk) begin
     if (queue0_from_queue1) begin
       fill_class <= queue1_class;
       fill_last <= queue1_last;
@@ -493,6 +530,9 @@
       fill_last <= cur_beat;
       fill_data <= mem_rsp_data;
     end
+  end
+
+  always_ff @(posedge queue1_clk) begin
     if (queue1_from_port) begin
       queue1_class <= cur_class;
       queue1_last <= cur_beat;
@@ -770,4 +810,9 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    load_read && req_state == REQ_SECOND |-> next_index < index_t'(CLASS_STRIDE));
 
+  // GATE ENABLES
+  // A load that its gate held back would be lost.
+  a_fill_clocked: assert property (@(posedge clk) (queue0_from_queue1 || queue0_from_port) |-> fill_enable);
+  a_queue1_clocked: assert property (@(posedge clk) queue1_from_port |-> reading);
+
 endmodule
diff -ruN a/rtl/ifr_rbuf.sv b/rtl/ifr_rbuf.sv
--- a/rtl/ifr_rbuf.sv
+++ b/rtl/ifr_rbuf.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              test_mode,
   input  logic              resume_start,
   input  logic              cancel,
 
@@ -130,12 +131,13 @@
   assign write_addr = 6'(fill_class) * 6'(RING_ROWS) + 6'(fill_write_row);
 
   ifr_sram_64x256 u_sram (
-    .clk   (clk),
-    .ce    (read_go || write_go),
-    .we    (write_go),
-    .addr  (read_go ? read_addr : write_addr),
-    .wdata (fill_data),
-    .rdata (sram_rdata)
+    .clk       (clk),
+    .test_mode (test_mode),
+    .ce        (read_go || write_go),
+    .we        (write_go),
+    .addr      (read_go ? read_addr : write_addr),
+    .wdata     (fill_data),
+    .rdata     (sram_rdata)
   );
 
   // OUTPUT QUEUE
@@ -173,6 +175,23 @@
       rec_last <= spare_valid ? spare_last : in_last;
       rec_data <= spare_valid ? spare_data : in_data;
     end
+  end
+
+  // The second place loads only from a landing read or a passed response
+  // beat, and the gate takes their flops.
+  logic spare_enable;
+  logic spare_clk;
+
+  assign spare_enable = landing || fill_valid;
+
+  ifr_clock_gate u_spare_gate (
+    .clk         (clk),
+    .enable      (spare_enable),
+    .test_enable (test_mode),
+    .gated_clk   (spare_clk)
+  );
+
+  always_ff @(posedge spare_clk) begin
     if (in_valid && (spare_valid || !head_load)) begin
       spare_last <= in_last;
       spare_data <= in_data;
@@ -180,6 +199,8 @@
   end
 
   // CHECKS
+  // A load that the second place's gate held back would be lost.
+  a_spare_clocked: assert property (@(posedge clk) in_valid && (spare_valid || !head_load) |-> spare_enable);
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid && !head_load |-> !spare_valid);
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_go |-> fill_held != HELD_W'(RING_ROWS));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
diff -ruN a/rtl/ifr_sram_256x128.sv b/rtl/ifr_sram_256x128.sv
--- a/rtl/ifr_sram_256x128.sv
+++ b/rtl/ifr_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Wrapper of the 256x128 single-port map macro.
 module ifr_sram_256x128 (
   input  logic         clk,
+  input  logic         test_mode,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,22 @@
   output logic [127:0] rdata
 );
 
+  // CLOCK GATE
+  // The macro is clocked only on the edges that select it.
+  logic clock_enable;
+  logic macro_clk;
+
+  assign clock_enable = ce;
+
+  ifr_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_mode),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +32,8 @@
     .rd_out  (rdata)
   );
 
+  // CHECKS
+  // A select whose edge the gate held back would lose its access.
+  a_select_clocked: assert property (@(posedge clk) ce |-> clock_enable);
+
 endmodule
diff -ruN a/rtl/ifr_sram_256x64.sv b/rtl/ifr_sram_256x64.sv
--- a/rtl/ifr_sram_256x64.sv
+++ b/rtl/ifr_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Wrapper of the 256x64 single-port tag macro.
 module ifr_sram_256x64 (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,8 +9,22 @@
   output logic [63:0] rdata
 );
 
+  // CLOCK GATE
+  // The macro is clocked only on the edges that select it.
+  logic clock_enable;
+  logic macro_clk;
+
+  assign clock_enable = ce;
+
+  ifr_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_mode),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +32,8 @@
     .rd_out  (rdata)
   );
 
+  // CHECKS
+  // A select whose edge the gate held back would lose its access.
+  a_select_clocked: assert property (@(posedge clk) ce |-> clock_enable);
+
 endmodule
diff -ruN a/rtl/ifr_sram_64x256.sv b/rtl/ifr_sram_64x256.sv
--- a/rtl/ifr_sram_64x256.sv
+++ b/rtl/ifr_sram_64x256.sv
@@ -1,6 +1,7 @@
 // Wrapper of the 64x256 single-port SRAM macro used by the write and read buffers.
 module ifr_sram_64x256 (
   input  logic         clk,
+  input  logic         test_mode,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -8,8 +9,22 @@
   output logic [255:0] rdata
 );
 
+  // CLOCK GATE
+  // The macro is clocked only on the edges that select it.
+  logic clock_enable;
+  logic macro_clk;
+
+  assign clock_enable = ce;
+
+  ifr_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_mode),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +32,8 @@
     .rd_out  (rdata)
   );
 
+  // CHECKS
+  // A select whose edge the gate held back would lose its access.
+  a_select_clocked: assert property (@(posedge clk) ce |-> clock_enable);
+
 endmodule
diff -ruN a/rtl/ifr_table.sv b/rtl/ifr_table.sv
--- a/rtl/ifr_table.sv
+++ b/rtl/ifr_table.sv
@@ -151,6 +151,7 @@
     ifr_table_way u_way (
       .clk          (clk),
       .rst_n        (rst_n),
+      .test_mode    (test_mode),
       .tag_ce       (read_valid | write_now[way] | clear_busy | scan_active),
       .tag_we       (write_now[way] | clear_busy | scan_clear),
       .map_ce       (read_valid | write_now[way] | scan_active),
diff -ruN a/rtl/ifr_table_way.sv b/rtl/ifr_table_way.sv
--- a/rtl/ifr_table_way.sv
+++ b/rtl/ifr_table_way.sv
@@ -4,6 +4,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 test_mode,
 
   // MACRO ACCESS
   input  logic                 tag_ce,
@@ -33,21 +34,23 @@
   logic [MAP_W-1:0] map_rdata;
 
   ifr_sram_256x64 u_tag (
-    .clk   (clk),
-    .ce    (tag_ce),
-    .we    (tag_we),
-    .addr  (addr),
-    .wdata (tag_wdata),
-    .rdata (tag_rdata)
+    .clk       (clk),
+    .test_mode (test_mode),
+    .ce        (tag_ce),
+    .we        (tag_we),
+    .addr      (addr),
+    .wdata     (tag_wdata),
+    .rdata     (tag_rdata)
   );
 
   ifr_sram_256x128 u_map (
-    .clk   (clk),
-    .ce    (map_ce),
-    .we    (map_we),
-    .addr  (addr),
-    .wdata (map_wdata),
-    .rdata (map_rdata)
+    .clk       (clk),
+    .test_mode (test_mode),
+    .ce        (map_ce),
+    .we        (map_we),
+    .addr      (addr),
+    .wdata     (map_wdata),
+    .rdata     (map_rdata)
   );
 
   // TAG COMPARE
diff -ruN a/rtl/ifr_wbuf.sv b/rtl/ifr_wbuf.sv
--- a/rtl/ifr_wbuf.sv
+++ b/rtl/ifr_wbuf.sv
@@ -4,6 +4,7 @@
 (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              test_mode,
 
   // PACKER ROWS
   input  logic              row_valid,
@@ -53,12 +54,13 @@
 
   // MACRO
   ifr_sram_64x256 u_sram (
-    .clk   (clk),
-    .ce    (row_ready || wbuf_grant),
-    .we    (row_ready),
-    .addr  (row_ready ? write_row : read_row),
-    .wdata (row_data),
-    .rdata (wbuf_data)
+    .clk       (clk),
+    .test_mode (test_mode),
+    .ce        (row_ready || wbuf_grant),
+    .we        (row_ready),
+    .addr      (row_ready ? write_row : read_row),
+    .wdata     (row_data),
+    .rdata     (wbuf_data)
   );
 
   // CHECKS
