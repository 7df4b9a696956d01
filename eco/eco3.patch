diff -u a/rtl/vlsu.sv b/rtl/vlsu.sv
--- a/rtl/vlsu.sv
+++ b/rtl/vlsu.sv
@@ -242,12 +242,14 @@
   logic [7:0]               forward_be;
   logic [RECORDS-1:0]       record_valid;
   logic [RECORDS-1:0][6:0]  record_slot;
+  logic                     forwarding_off;
 
   vlsu_mirror u_mirror (
     .clk(clk),
     .reset(reset),
     .port_open(scalar_open),
     .scan_en(scan_en),
+    .forwarding_off(forwarding_off),
     .sc_sb_alloc_valid(sc_sb_alloc_valid),
     .sc_sb_alloc_idx(sc_sb_alloc_idx),
     .sc_sb_alloc_addr(sc_sb_alloc_addr),
@@ -354,6 +356,7 @@
     .request_entry(request_entry),
     .request_credit(request_credit),
     .request_limit(request_limit),
+    .forwarding_off(forwarding_off),
     .request_idle(request_idle),
     .op_end_valid(op_end_valid),
     .op_end_entry(op_end_entry),
diff -u a/rtl/vlsu_line_gen.sv b/rtl/vlsu_line_gen.sv
--- a/rtl/vlsu_line_gen.sv
+++ b/rtl/vlsu_line_gen.sv
@@ -42,6 +42,7 @@
   output logic [ENTRY_BITS-1:0]   request_entry,
   input  logic                    request_credit,
   output logic [6:0]              request_limit,
+  output logic                    forwarding_off,
   input  logic                    request_idle,
   output logic                    op_end_valid,
   output logic [ENTRY_BITS-1:0]   op_end_entry,
@@ -207,6 +208,18 @@
   always_ff @(posedge buffer_clk)
     buffered <= prepared;
 
+  // Bit 9 of a packet's payload rides beside the walker registers. Its three registers were
+  // added in metal on spare flops, which sit on free-running clock leaves, so they load
+  // through an enable where the rest of the block has a clock gate. w1's copy follows w1_start
+  // at every load and step of w1, not only at a load, but only a packet's copy is ever read,
+  // and w1 does not step while it holds a packet.
+  logic buffered_forwarding_off;
+  logic w1_forwarding_off;
+
+  always_ff @(posedge clk)
+    if (buffer_take)
+      buffered_forwarding_off <= cmd.base[9];
+
   // ---------------------------------------------------------------------------------------
   // request walker
 
@@ -343,6 +356,10 @@
     w1_position <= w1_load ? position_first : w1_position_next;
   end
 
+  always_ff @(posedge clk)
+    if (w1_enable)
+      w1_forwarding_off <= buffer_valid ? buffered_forwarding_off : cmd.base[9];
+
   // walker state and store progress
   assign loads_pending = ~load_queue_empty | w2_valid | l1_valid | loads_busy;
   assign w1_store_start = w1_valid & w1.store & ~w1_started & ~loads_pending;
@@ -398,6 +415,12 @@
     else
       limit <= w1.payload;
 
+  always_ff @(posedge clk)
+    if (reset)
+      forwarding_off <= 1'b0;
+    else if (w1_done & w1.packet)
+      forwarding_off <= w1_forwarding_off;
+
   // store line slot
   vlsu_clock_gate u_gate_slot (
     .clk(clk),
diff -u a/rtl/vlsu_mirror.sv b/rtl/vlsu_mirror.sv
--- a/rtl/vlsu_mirror.sv
+++ b/rtl/vlsu_mirror.sv
@@ -3,7 +3,8 @@
 // line write waits while such an entry overlaps its bytes. A line read with no older entry
 // in its line leaves at once, and otherwise waits while we merge the hit entries one 64-bit
 // word a cycle into records, the youngest store winning each byte. A record is written into
-// the load banks after the fill of its slot and then freed.
+// the load banks after the fill of its slot and then freed. With configuration bit 9 set, a
+// line read instead waits until no older entry is left in its line.
 module vlsu_mirror
   import vlsu_pkg::*;
 (
@@ -11,6 +12,7 @@
   input  logic                      reset,
   input  logic                      port_open,
   input  logic                      scan_en,
+  input  logic                      forwarding_off,
 
   // store buffer updates from the scalar pipe
   input  logic                      sc_sb_alloc_valid,
@@ -270,12 +272,14 @@
   assign load_transfer = compare_valid & compare_ready & ~compare_store;
   assign merge_start = ~merging & compare_valid & ~compare_store & (|line_hit);
 
+  // With forwarding off a read never starts merging. It then waits at ~|line_hit, as a line
+  // write waits for its bytes, and takes no record.
   always_ff @(posedge clk)
     if (reset)
       merging <= 1'b0;
     else if (load_transfer)
       merging <= 1'b0;
-    else if (merge_start)
+    else if (merge_start & ~forwarding_off)
       merging <= 1'b1;
 
   vlsu_clock_gate u_gate_merge (
