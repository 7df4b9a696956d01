diff -u a/rtl/vlsu.sv b/rtl/vlsu.sv
--- a/rtl/vlsu.sv
+++ b/rtl/vlsu.sv
@@ -120,6 +120,8 @@
   logic                  table_write_store;
   logic [33:0]           table_write_first;
   logic [33:0]           table_write_last;
+  logic [1:0]            table_write_first_chunk;
+  logic [1:0]            table_write_last_chunk;
   logic [6:0]            next_seq;
   logic                  op_valid;
   logic                  op_ready;
@@ -166,6 +168,8 @@
     .table_write_store(table_write_store),
     .table_write_first(table_write_first),
     .table_write_last(table_write_last),
+    .table_write_first_chunk(table_write_first_chunk),
+    .table_write_last_chunk(table_write_last_chunk),
     .next_seq(next_seq),
     .op_valid(op_valid),
     .op_ready(op_ready),
@@ -197,6 +201,8 @@
     .table_write_store(table_write_store),
     .table_write_first(table_write_first),
     .table_write_last(table_write_last),
+    .table_write_first_chunk(table_write_first_chunk),
+    .table_write_last_chunk(table_write_last_chunk),
     .next_seq(next_seq),
     .sc_chk_valid(sc_chk_valid),
     .sc_chk_addr(sc_chk_addr),
diff -u a/rtl/vlsu_extent.sv b/rtl/vlsu_extent.sv
--- a/rtl/vlsu_extent.sv
+++ b/rtl/vlsu_extent.sv
@@ -26,6 +26,8 @@
   output logic                  table_write_store,
   output logic [33:0]           table_write_first,
   output logic [33:0]           table_write_last,
+  output logic [1:0]            table_write_first_chunk,
+  output logic [1:0]            table_write_last_chunk,
   output logic [6:0]            next_seq,
 
   // line generator
@@ -162,7 +164,7 @@
   // ---------------------------------------------------------------------------------------
   // second stage: extent ends and lines
 
-  // Only the line of the far end is kept.
+  // Only the line and the 16-byte chunk of the far end are kept.
   // verilator lint_off UNUSEDSIGNAL
   logic [40:0] far_end;
   // verilator lint_on UNUSEDSIGNAL
@@ -192,6 +194,24 @@
   assign table_write_first = wraps ? '0 : (stage.negative ? far_line : near_line);
   assign table_write_last = wraps ? '1 : (stage.negative ? near_line : far_line);
 
+  // 16-byte chunks of the two ends. The near end of a negative stride is the last byte of
+  // the first segment. A wrapped extent covers both end lines whole, so the chunk test never
+  // narrows it.
+  logic [3:0] near_fields;
+  logic [5:0] near_tail;
+  logic [5:0] near_low;
+  logic [1:0] near_chunk;
+  logic [1:0] far_chunk;
+
+  assign near_fields = {1'b0, stage.cmd.nf} + 4'd1;
+  assign near_tail = 6'((7'(near_fields) << stage.cmd.eew) - 7'd1);
+  assign near_low = stage.cmd.base[5:0] + near_tail;
+  assign near_chunk = stage.negative ? near_low[5:4] : stage.cmd.base[5:4];
+  assign far_chunk = far_end[5:4];
+
+  assign table_write_first_chunk = wraps ? 2'd0 : (stage.negative ? far_chunk : near_chunk);
+  assign table_write_last_chunk = wraps ? 2'd3 : (stage.negative ? near_chunk : far_chunk);
+
   // An op with an active element moves only with a free table entry, and every op and
   // packet only when the handoff register is free.
   logic handoff_free;
diff -u a/rtl/vlsu_order.sv b/rtl/vlsu_order.sv
--- a/rtl/vlsu_order.sv
+++ b/rtl/vlsu_order.sv
@@ -3,7 +3,8 @@
 // a store's entry also until its completion is taken. A check is registered at the west
 // edge (C0), copied next to each group of four entries together with its age and kind mask
 // and the pointer test (C1), compared against the table in one cycle (C2), and drives the
-// verdict from the C2 register three cycles after the check.
+// verdict from the C2 register three cycles after the check. The end lines of an extent
+// are compared at 16-byte granularity.
 module vlsu_order
   import vlsu_pkg::*;
 #(
@@ -23,12 +24,14 @@
   input  logic                  table_write_store,
   input  logic [33:0]           table_write_first,
   input  logic [33:0]           table_write_last,
+  input  logic [1:0]            table_write_first_chunk,
+  input  logic [1:0]            table_write_last_chunk,
   input  logic [6:0]            next_seq,
 
   // scalar check
   input  logic                  sc_chk_valid,
-  // Checks are judged on whole lines, and an aligned scalar access never crosses one, so
-  // the offset and the size go unused.
+  // Checks are judged on 16-byte chunks, and an aligned scalar access never crosses one, so
+  // the offset within the chunk and the size go unused.
   // verilator lint_off UNUSEDSIGNAL
   input  logic [39:0]           sc_chk_addr,
   input  logic [1:0]            sc_chk_size,
@@ -77,6 +80,8 @@
   logic [RANGE_ENTRIES-1:0][6:0]  seq;
   logic [RANGE_ENTRIES-1:0][33:0] first;
   logic [RANGE_ENTRIES-1:0][33:0] last;
+  logic [RANGE_ENTRIES-1:0][1:0]  first_chunk;
+  logic [RANGE_ENTRIES-1:0][1:0]  last_chunk;
   logic [RANGE_ENTRIES-1:0]       write;
   logic [RANGE_ENTRIES-1:0]       clear;
   logic [RANGE_ENTRIES-1:0]       taken;
@@ -119,18 +124,24 @@
     logic [6:0]  seq_q;
     logic [33:0] first_q;
     logic [33:0] last_q;
+    logic [1:0]  first_chunk_q;
+    logic [1:0]  last_chunk_q;
 
     always_ff @(posedge entry_clk) begin
       store_q <= table_write_store;
       seq_q <= table_write_seq;
       first_q <= table_write_first;
       last_q <= table_write_last;
+      first_chunk_q <= table_write_first_chunk;
+      last_chunk_q <= table_write_last_chunk;
     end
 
     assign store[e] = store_q;
     assign seq[e] = seq_q;
     assign first[e] = first_q;
     assign last[e] = last_q;
+    assign first_chunk[e] = first_chunk_q;
+    assign last_chunk[e] = last_chunk_q;
   end
 
   // allocation: the lowest entry free after this edge
@@ -199,6 +210,7 @@
 
   logic        c0_valid;
   logic [33:0] c0_line;
+  logic [1:0]  c0_chunk;
   logic        c0_store;
   logic [6:0]  c0_vseq;
 
@@ -210,6 +222,7 @@
 
   always_ff @(posedge clk) begin
     c0_line <= sc_chk_addr[39:6];
+    c0_chunk <= sc_chk_addr[5:4];
     c0_store <= sc_chk_store;
     c0_vseq <= sc_chk_vseq;
   end
@@ -255,6 +268,7 @@
     localparam int SIZE = RANGE_ENTRIES - LOW < GROUP_SIZE ? RANGE_ENTRIES - LOW : GROUP_SIZE;
 
     logic [33:0]     line;
+    logic [1:0]      chunk;
     logic [SIZE-1:0] group_mask;
     logic [SIZE-1:0] hit;
     logic            group_clk;
@@ -268,12 +282,21 @@
 
     always_ff @(posedge group_clk) begin
       line <= c0_line;
+      chunk <= c0_chunk;
       group_mask <= mask[LOW +: SIZE];
     end
 
+    // In an end line, only the chunks from the first byte's on (first line) and up to the
+    // last byte's (last line) count.
     for (genvar i = 0; i < SIZE; i++) begin : g_compare
+      logic below_first;
+      logic above_last;
+
+      assign below_first = line == first[LOW + i] && chunk < first_chunk[LOW + i];
+      assign above_last = line == last[LOW + i] && chunk > last_chunk[LOW + i];
       assign hit[i] = inflight[LOW + i] & group_mask[i] &
-                      at_most(first[LOW + i], line) & at_most(line, last[LOW + i]);
+                      at_most(first[LOW + i], line) & at_most(line, last[LOW + i]) &
+                      ~below_first & ~above_last;
     end
 
     assign group_hit[g] = |hit;
