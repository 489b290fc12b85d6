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
@@ -506,6 +507,7 @@
   ) u_rbuf (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .test_mode     (test_mode),
     .resume_start  (resume_start),
     .cancel        (cancel),
     .expand_class  (expand_class),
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
