diff -u a/rtl/vlsu_line_buf.sv b/rtl/vlsu_line_buf.sv
--- a/rtl/vlsu_line_buf.sv
+++ b/rtl/vlsu_line_buf.sv
@@ -64,6 +64,7 @@
   for (genvar w = 0; w < BANKS; w++) begin : g_bank
     vlsu_sram_128x64 u_bank (
       .clk(clk),
+      .scan_en(scan_en),
       .read_enable(read_enable[w]),
       .read_address(read_row[w]),
       .read_data(read_data[w]),
diff -u a/rtl/vlsu_sram_128x64.sv b/rtl/vlsu_sram_128x64.sv
--- a/rtl/vlsu_sram_128x64.sv
+++ b/rtl/vlsu_sram_128x64.sv
@@ -1,6 +1,7 @@
-// One line buffer bank: the 128x64 register file macro with byte enables
+// One line buffer bank: the 128x64 register file macro with byte enables and gated clocks
 module vlsu_sram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -11,17 +12,36 @@
 );
 
   logic [63:0] write_mask;
+  logic        read_clk;
+  logic        write_clk;
 
   always_comb
     for (int b = 0; b < 8; b++)
       write_mask[8*b +: 8] = {8{write_be[b]}};
 
+  // Every edge on a clock pin costs the macro 1.345 pJ, so each port gets only the edges that
+  // end its own access cycles. The macro changes its read data and rows only at an edge with
+  // its enable high, so the edges left out change nothing.
+  vlsu_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_enable),
+    .test_enable(scan_en),
+    .gated_clk(read_clk)
+  );
+
+  vlsu_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write_enable),
+    .test_enable(scan_en),
+    .gated_clk(write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(read_enable),
     .raddr_in(read_address),
     .rdata_out(read_data),
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(write_enable),
     .waddr_in(write_address),
     .wdata_in(write_data),
