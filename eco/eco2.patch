diff -u a/rtl/vlsu.sv b/rtl/vlsu.sv
--- a/rtl/vlsu.sv
+++ b/rtl/vlsu.sv
@@ -123,6 +123,7 @@
   logic [1:0]            table_write_first_chunk;
   logic [1:0]            table_write_last_chunk;
   logic [6:0]            next_seq;
+  logic [63:0]           store_wait_at;
   logic                  op_valid;
   logic                  op_ready;
   vlsu_cmd_t             op_cmd;
@@ -171,6 +172,7 @@
     .table_write_first_chunk(table_write_first_chunk),
     .table_write_last_chunk(table_write_last_chunk),
     .next_seq(next_seq),
+    .store_wait_at(store_wait_at),
     .op_valid(op_valid),
     .op_ready(op_ready),
     .op_cmd(op_cmd),
@@ -204,6 +206,7 @@
     .table_write_first_chunk(table_write_first_chunk),
     .table_write_last_chunk(table_write_last_chunk),
     .next_seq(next_seq),
+    .store_wait_at(store_wait_at),
     .sc_chk_valid(sc_chk_valid),
     .sc_chk_addr(sc_chk_addr),
     .sc_chk_size(sc_chk_size),
diff -u a/rtl/vlsu_extent.sv b/rtl/vlsu_extent.sv
--- a/rtl/vlsu_extent.sv
+++ b/rtl/vlsu_extent.sv
@@ -29,6 +29,7 @@
   output logic [1:0]            table_write_first_chunk,
   output logic [1:0]            table_write_last_chunk,
   output logic [6:0]            next_seq,
+  output logic [63:0]           store_wait_at,
 
   // line generator
   output logic                  op_valid,
@@ -235,6 +236,25 @@
         op_valid <= stage_moves;
     end
 
+  // Configuration bit 8: scalar stores wait for older vector loads. It is kept for each of
+  // the last 64 sequence numbers, so that every access that can still be checked reads the
+  // value in force at its own place in program order, whatever packets follow it.
+  logic store_wait;
+  logic store_wait_next;
+  logic [5:0] store_wait_index;
+
+  assign store_wait_next = stage.cmd.kind == KIND_CONFIG ? stage.cmd.base[8] : store_wait;
+  assign store_wait_index = 6'(stage.cmd.seq + 7'd1);
+
+  always_ff @(posedge clk)
+    if (reset) begin
+      store_wait <= 1'b0;
+      store_wait_at <= '0;
+    end else if (stage_moves) begin
+      store_wait <= store_wait_next;
+      store_wait_at[store_wait_index] <= store_wait_next;
+    end
+
   vlsu_clock_gate u_gate_handoff (
     .clk(clk),
     .enable(stage_moves),
diff -u a/rtl/vlsu_order.sv b/rtl/vlsu_order.sv
--- a/rtl/vlsu_order.sv
+++ b/rtl/vlsu_order.sv
@@ -4,7 +4,8 @@
 // edge (C0), copied next to each group of four entries together with its age and kind mask
 // and the pointer test (C1), compared against the table in one cycle (C2), and drives the
 // verdict from the C2 register three cycles after the check. The end lines of an extent
-// are compared at 16-byte granularity.
+// are compared at 16-byte granularity. While configuration bit 8 is in force for it, a
+// scalar store also stalls on every older vector load in flight.
 module vlsu_order
   import vlsu_pkg::*;
 #(
@@ -27,6 +28,7 @@
   input  logic [1:0]            table_write_first_chunk,
   input  logic [1:0]            table_write_last_chunk,
   input  logic [6:0]            next_seq,
+  input  logic [63:0]           store_wait_at,
 
   // scalar check
   input  logic                  sc_chk_valid,
@@ -238,6 +240,7 @@
   logic [RANGE_ENTRIES-1:0] mask;
   logic                     c1_valid;
   logic                     c1_ahead;
+  logic                     c1_store_wait;
 
   assign access_distance = next_seq - c0_vseq;
   assign ahead = access_distance[6] & (|access_distance[5:0]);
@@ -255,13 +258,16 @@
     else
       c1_valid <= c0_valid;
 
-  always_ff @(posedge clk)
+  always_ff @(posedge clk) begin
     c1_ahead <= ahead;
+    c1_store_wait <= c0_store & store_wait_at[c0_vseq[5:0]];
+  end
 
   // ---------------------------------------------------------------------------------------
   // C1 copies beside each group, and the C2 compare
 
   logic [GROUPS-1:0] group_hit;
+  logic [GROUPS-1:0] group_load;
 
   for (genvar g = 0; g < GROUPS; g++) begin : g_group
     localparam int LOW = g * GROUP_SIZE;
@@ -271,6 +277,7 @@
     logic [1:0]      chunk;
     logic [SIZE-1:0] group_mask;
     logic [SIZE-1:0] hit;
+    logic [SIZE-1:0] load;
     logic            group_clk;
 
     vlsu_clock_gate u_gate (
@@ -297,9 +304,11 @@
       assign hit[i] = inflight[LOW + i] & group_mask[i] &
                       at_most(first[LOW + i], line) & at_most(line, last[LOW + i]) &
                       ~below_first & ~above_last;
+      assign load[i] = inflight[LOW + i] & group_mask[i] & ~store[LOW + i];
     end
 
     assign group_hit[g] = |hit;
+    assign group_load[g] = |load;
   end
 
   // ---------------------------------------------------------------------------------------
@@ -314,7 +323,7 @@
       verdict_stall <= 1'b0;
     end else begin
       verdict_valid <= c1_valid;
-      verdict_stall <= c1_valid & (c1_ahead | (|group_hit));
+      verdict_stall <= c1_valid & (c1_ahead | (|group_hit) | (c1_store_wait & (|group_load)));
     end
 
   assign sc_vrd_valid = verdict_valid & port_open;
