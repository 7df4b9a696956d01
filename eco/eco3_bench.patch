diff -u a/tb/vlsu_ref.sv b/tb/vlsu_ref.sv
--- a/tb/vlsu_ref.sv
+++ b/tb/vlsu_ref.sv
@@ -1,7 +1,8 @@
 // Reference model of the vector load-store unit, in program order
 `timescale 1ns/1ps
 
-// 0 for the base, 1 for ECO one, 2 for ECO two on top of ECO one
+// 0 for the base, 1 for ECO one, 2 for ECO two on top of ECO one, 3 for ECO three
+// on the low-power revision
 `ifndef VLSU_REVISION
 `define VLSU_REVISION 0
 `endif
@@ -165,6 +166,7 @@
     int index;
     int ordinal;
     int limit;
+    bit forwarding_off;
     bit all_lines;
     bit [33:0] first_line;
     bit [33:0] last_line;
@@ -193,6 +195,9 @@
     int last_answer_cycle;
     int most_outstanding;
     int first_tag;
+    int reads_held;
+    int reads_beside_entry;
+    int least_wait;
 
     function new();
       not_before = 0;
@@ -210,6 +215,9 @@
       last_answer_cycle = -1;
       most_outstanding = 0;
       first_tag = -1;
+      reads_held = 0;
+      reads_beside_entry = 0;
+      least_wait = -1;
       read_count = 0;
       all_lines = 0;
       payload = 0;
@@ -338,6 +346,8 @@
     int verdicts;
     bit last_stall;
     int pass_cycle;
+    int alloc_cycle;
+    int free_cycle;
 
     function new();
       miss_delay = -1;
@@ -356,6 +366,8 @@
       verdicts = 0;
       last_stall = 0;
       pass_cycle = -1;
+      alloc_cycle = -1;
+      free_cycle = -1;
     endfunction
 
     function int size_code();
@@ -451,6 +463,7 @@
     int ops_numbered;
     int limit;
     bit store_waits;
+    bit forwarding_off;
 
     function new();
       memory = new();
@@ -460,6 +473,7 @@
       ops_numbered = 0;
       limit = 128;
       store_waits = 0;
+      forwarding_off = 0;
     endfunction
 
     function void restart(byte_memory l2_view, register_file rf_view);
@@ -469,6 +483,7 @@
       ops_numbered = 0;
       limit = 128;
       store_waits = 0;
+      forwarding_off = 0;
     endfunction
 
     // Number the op and work out every write, read and line request it makes
@@ -480,9 +495,11 @@
       op.index = next_index;
       next_index = next_index + 1;
       op.limit = limit;
+      op.forwarding_off = forwarding_off;
       if (op.kind == KIND_CONFIG) begin
         limit = op.payload[6:0] == 0 ? 128 : int'(op.payload[6:0]);
         store_waits = op.payload[8];
+        forwarding_off = op.payload[9];
         return;
       end
       if (!op.has_access())
diff -u a/tb/vlsu_tb.sv b/tb/vlsu_tb.sv
--- a/tb/vlsu_tb.sv
+++ b/tb/vlsu_tb.sv
@@ -267,6 +267,7 @@
   buffer_entry alloc_offer;
   buffer_entry free_offer;
   scalar_access freed_now [$];
+  scalar_access freed_stores [$];
 
   // Register file
   vector_op read_ops [$];
@@ -295,6 +296,7 @@
   int idle_after_reset;
   int scalar_open_cycle;
   int first_transfer [string];
+  int first_ready [string];
 
   // Back-pressure snapshot of the previous cycle
   bit held_rf_wr;
@@ -324,6 +326,10 @@
   int register_writes;
   int line_requests;
   int stores_forwarded;
+  int reads_held;
+  int loads_held;
+  int least_wait;
+  int reads_beside_entry;
 
   // Throughput measurement
   bit measuring;
@@ -451,6 +457,10 @@
     register_writes = 0;
     line_requests = 0;
     stores_forwarded = 0;
+    reads_held = 0;
+    loads_held = 0;
+    least_wait = -1;
+    reads_beside_entry = 0;
     expectations_set = 0;
     expectations_judged = 0;
     measuring = 0;
@@ -937,8 +947,10 @@
       idle_after_reset = -1;
       scalar_open_cycle = -1;
       first_transfer.delete();
+      first_ready.delete();
     end
     check_scalar_open();
+    note_ready();
     check_holds();
     sample_vector_issue();
     sample_scalar();
@@ -1057,6 +1069,7 @@
     foreach (store_buffer[k])
       store_buffer[k] = null;
     alloc_order.delete();
+    freed_stores.delete();
     read_ops.delete();
     write_expect.delete();
     request_expect.delete();
@@ -1088,6 +1101,16 @@
     end
   endtask
 
+  // First cycle after a reset in which each ready output of the block is high
+  function automatic void note_ready();
+    if (vi_cmd_ready === 1'b1 && !first_ready.exists("vi_cmd"))
+      first_ready["vi_cmd"] = cycle;
+    if (sc_ready === 1'b1 && !first_ready.exists("sc"))
+      first_ready["sc"] = cycle;
+    if (l2_rsp_ready === 1'b1 && !first_ready.exists("l2_rsp"))
+      first_ready["l2_rsp"] = cycle;
+  endfunction
+
   task automatic check_holds();
     if (held_rf_wr && (rf_wr_valid !== 1'b1 || rf_wr_vreg !== held_rf_wr_vreg || rf_wr_half !== held_rf_wr_half
                        || rf_wr_data !== held_rf_wr_data || rf_wr_be !== held_rf_wr_be))
@@ -1209,6 +1232,7 @@
     if (sc_sb_alloc_valid && sc_ready === 1'b1) begin
       alloc_offer.alloc_sent = 1;
       alloc_offer.alloc_cycle = cycle;
+      alloc_offer.access.alloc_cycle = cycle;
       alloc_offer.drain_at = cycle + (alloc_offer.access.drain_delay >= 0 ? alloc_offer.access.drain_delay
                                       : stimulus.range(drain_delay_min, drain_delay_max));
       note_transfer("sc_sb_alloc");
@@ -1219,6 +1243,10 @@
           assert (!older_overlap_allocated(k))
           else fail("bench freed a store buffer entry before an older one that shares a byte");
       freed_now.push_back(free_offer.access);
+      free_offer.access.free_cycle = cycle;
+      freed_stores.push_back(free_offer.access);
+      if (freed_stores.size() > 64)
+        void'(freed_stores.pop_front());
       if (free_offer.access.hold_free)
         free_on_read_cycle = cycle;
       foreach (alloc_order[k])
@@ -1557,6 +1585,8 @@
         retire_response();
     if (l2_idle)
       l2_gate_open = 1;
+    if (l2_req_valid === 1'b1 && !held_l2_req && request_expect.size() > 0)
+      check_forwarding_off(request_expect[0]);
     if (l2_req_valid === 1'b1) begin
       if (request_expect.size() == 0)
         fail($sformatf("l2_req_valid for line 0x%09h with no line request owed", l2_req_addr));
@@ -1633,6 +1663,56 @@
     note_transfer("l2_req");
   endtask
 
+  // In the first cycle of a line read under bit 9, no older store in its line may be left in
+  // the mirror, and the last of them was freed at least three cycles before. Reads that leave
+  // beside an older store with the bit at 0 are counted for the cases that must forward. Seen
+  // to fail with bit 9 ignored by the mirror, and with a read let through in the cycle in which
+  // its last entry was being freed, which brought it out at f + 2.
+  task automatic check_forwarding_off(line_request request);
+    vector_op op;
+    scalar_access holder;
+    int last_free;
+    op = request.op;
+    if (request.write || REVISION < 3)
+      return;
+    holder = null;
+    foreach (alloc_order[k])
+      if (store_buffer[alloc_order[k]].alloc_sent) begin
+        scalar_access store;
+        store = store_buffer[alloc_order[k]].access;
+        if (store.index < op.index && store.address[39:6] == request.line)
+          holder = store;
+      end
+    last_free = -1;
+    foreach (freed_stores[k])
+      if (freed_stores[k].index < op.index && freed_stores[k].address[39:6] == request.line
+          && freed_stores[k].free_cycle >= op.taken_cycle && freed_stores[k].free_cycle > last_free)
+        last_free = freed_stores[k].free_cycle;
+    if (!op.forwarding_off) begin
+      if (holder != null) begin
+        op.reads_beside_entry = op.reads_beside_entry + 1;
+        reads_beside_entry = reads_beside_entry + 1;
+      end
+      return;
+    end
+    if (holder != null)
+      fail($sformatf("line read 0x%09h of %s under bit 9 while the older %s is in the mirror", request.line,
+                     op.describe(), holder.describe()));
+    if (last_free >= 0 && cycle < last_free + 3)
+      fail($sformatf("line read 0x%09h of %s under bit 9 in cycle %0d, after an older store in its line was freed in cycle %0d (f + 3 at the earliest)",
+                     request.line, op.describe(), cycle, last_free));
+    if (last_free < 0)
+      return;
+    if (op.reads_held == 0)
+      loads_held = loads_held + 1;
+    op.reads_held = op.reads_held + 1;
+    reads_held = reads_held + 1;
+    if (op.least_wait < 0 || cycle - last_free < op.least_wait)
+      op.least_wait = cycle - last_free;
+    if (least_wait < 0 || cycle - last_free < least_wait)
+      least_wait = cycle - last_free;
+  endtask
+
   // A vector line write must wait while an older store in the mirror
   // overlaps its bytes; a store freed at this same edge still counts
   task automatic check_mirror_order(vector_op op);
@@ -2731,6 +2811,10 @@
       l2_outstanding_peak = peak;
 
     test_store_waits();
+    if (REVISION >= 3) begin
+      test_forwarding_off();
+      test_forwarding_off_wrap();
+    end
   endtask
 
   // Bit 8 of a packet and the scalar stores after it: the cases of the
@@ -2864,6 +2948,364 @@
     settle("bit 8 cleared by a reset");
   endtask
 
+  // Bit 9 of a packet: the cases of the interface specification. A line read under the bit
+  // waits until no older store is left in its line, whatever bytes the store writes, and
+  // leaves in cycle f + 3 after the last free while the L2 is ready and the limit has room.
+  // A younger store never holds it. Loads on either side of a packet that changes the bit take
+  // the value before and after it, also while the packet waits for the L2 to take the older
+  // load's requests. Seen to fail with the read brought out at f + 4, with younger stores
+  // holding a read under the bit, with the bit stuck at 1, with the buffer's copy of the bit
+  // stuck at 1, with the walker's copy loaded in every cycle and with a packet completing
+  // ahead of the older requests, and the guards on the stimulus with the store outside the
+  // extent freed first, with the younger stores allocated late and with loads sent too late
+  // to meet the store.
+  task automatic test_forwarding_off();
+    vector_op load;
+    vector_op behind;
+    vector_op first;
+    vector_op second;
+    scalar_access older;
+    scalar_access outside;
+    scalar_access younger;
+    scalar_access entry;
+    bit [39:0] area;
+    area = 40'h00_006c_0000;
+    probe_percent = 0;
+    l2_latency_min = 16;
+    l2_latency_max = 16;
+    l2_oldest_first = 1;
+
+    // sd to 0x1008 and a store outside the load's extent, packet (1), vle64.v of 0x1000 to
+    // 0x101F, then a younger store in the same line
+    void'(push_config(0));
+    older = push_scalar(1, area + 40'h1008, 8, random_data());
+    older.drain_delay = 40;
+    outside = push_scalar(1, area + 40'h1030, 8, random_data());
+    outside.drain_delay = 80;
+    void'(push_config(32'h200));
+    load = push_op(KIND_LOAD, 0, area + 40'h1000, 0, 4, 0, 3, 0, 2);
+    younger = push_scalar(1, area + 40'h1038, 8, random_data());
+    younger.drain_delay = 300;
+    settle("bit 9 set, a read held by two older stores");
+    if (load.reads_held != 1 || outside.free_cycle < older.free_cycle)
+      fail($sformatf("%s waited in %0d line reads, the store outside its extent was freed in cycle %0d and the other in cycle %0d",
+                     load.describe(), load.reads_held, outside.free_cycle, older.free_cycle));
+    if (younger.alloc_cycle < 0 || younger.alloc_cycle + 3 > load.last_request_cycle)
+      fail($sformatf("the younger %s was allocated in cycle %0d, not while the read of cycle %0d waited",
+                     younger.describe(), younger.alloc_cycle, load.last_request_cycle));
+    if (younger.free_cycle >= 0 && younger.free_cycle < load.last_request_cycle)
+      fail($sformatf("the line read of %s in cycle %0d waited for the younger %s, freed in cycle %0d",
+                     load.describe(), load.last_request_cycle, younger.describe(), younger.free_cycle));
+    if (load.least_wait != 3)
+      fail($sformatf("line read of %s came in cycle f + %0d after the last older store in its line was freed in cycle f, with the L2 ready and the limit open (f + 3)",
+                     load.describe(), load.least_wait));
+    $display("bit 9: line read of %s held until the last older store left in cycle %0d, l2_req_valid in cycle %0d (f + %0d)",
+             load.describe(), outside.free_cycle, outside.free_cycle + load.least_wait, load.least_wait);
+
+    // Two lines with a store in the second: the read of that line waits, and so does the
+    // read of a younger load behind it
+    entry = push_scalar(1, area + 40'h2048, 8, random_data());
+    entry.drain_delay = 60;
+    load = push_op(KIND_LOAD, 0, area + 40'h2000, 0, 16, 0, 3, 0, 4);
+    behind = push_op(KIND_LOAD, 0, area + 40'h2800, 0, 8, 0, 3, 0, 6);
+    settle("bit 9 set, a read held in the second line of a load");
+    if (load.reads_held != 1 || behind.last_request_cycle <= entry.free_cycle)
+      fail($sformatf("%s waited in %0d line reads, and the younger load's read came in cycle %0d with the store freed in cycle %0d",
+                     load.describe(), load.reads_held, behind.last_request_cycle, entry.free_cycle));
+
+    // Load, packet (1), load, with the store in the mirror throughout: the older load forwards
+    // and the younger waits. The older load walks 16 lines, so that the packet waits in the
+    // line generator's buffer.
+    void'(push_config(0));
+    entry = push_scalar(1, area + 40'h4008, 8, random_data());
+    entry.drain_delay = 150;
+    first = push_op(KIND_LOAD, 1, area + 40'h4000, 64, 16, 0, 3, 0, 8);
+    first.extra_latency = 60;
+    void'(push_config(32'h200));
+    second = push_op(KIND_LOAD, 0, area + 40'h4000, 0, 8, 0, 3, 0, 12);
+    settle("bit 9 set behind a load");
+    if (first.reads_beside_entry != 1 || first.last_request_cycle >= entry.free_cycle)
+      fail($sformatf("the older %s did not forward: %0d line reads left beside the store, which was freed in cycle %0d",
+                     first.describe(), first.reads_beside_entry, entry.free_cycle));
+    if (second.reads_held != 1)
+      fail($sformatf("the younger %s did not wait for the store freed in cycle %0d", second.describe(),
+                     entry.free_cycle));
+
+    // Load held, a younger store in its line, packet (0), load: the held load does not wait for
+    // the younger store, and the load after the packet forwards from it
+    entry = push_scalar(1, area + 40'h5208, 8, random_data());
+    entry.drain_delay = 100;
+    first = push_op(KIND_LOAD, 0, area + 40'h5200, 0, 4, 0, 3, 0, 16);
+    younger = push_scalar(1, area + 40'h5230, 8, random_data());
+    younger.drain_delay = 250;
+    void'(push_config(0));
+    second = push_op(KIND_LOAD, 0, area + 40'h5200, 0, 8, 0, 3, 0, 18);
+    settle("bit 9 cleared behind a held load");
+    if (first.reads_held != 1)
+      fail($sformatf("%s did not wait for the older store freed in cycle %0d", first.describe(), entry.free_cycle));
+    if (younger.alloc_cycle < 0 || younger.alloc_cycle + 3 > first.last_request_cycle)
+      fail($sformatf("the younger %s was allocated in cycle %0d, not while the read of cycle %0d waited",
+                     younger.describe(), younger.alloc_cycle, first.last_request_cycle));
+    if (younger.free_cycle < first.last_request_cycle)
+      fail($sformatf("the line read of %s in cycle %0d waited for the younger %s, freed in cycle %0d",
+                     first.describe(), first.last_request_cycle, younger.describe(), younger.free_cycle));
+    if (second.reads_beside_entry != 1)
+      fail($sformatf("%s after the packet (0) did not forward from %s, freed in cycle %0d", second.describe(),
+                     younger.describe(), younger.free_cycle));
+
+    // Packet (1), then packet (0), each held in the line generator while the L2 holds back the
+    // older load's second line, with the next load taken behind it. Bit 9 of that load's base
+    // is the opposite of the packet's bit, so the bit must come from the packet alone.
+    for (int k = 0; k < 2; k++) begin
+      vector_op packet;
+      bit [39:0] line;
+      bit off;
+      off = k == 0;
+      line = area + 40'h6000 + 40'(k) * 40'h1000 + (off ? 40'h0 : 40'h200);
+      entry = push_scalar(1, line + 40'h8, 8, random_data());
+      entry.drain_delay = 120;
+      first = push_op(KIND_LOAD, 0, area + 40'h8000 + 40'(k) * 40'h1000, 0, 16, 0, 3, 0, 20);
+      ready_hold_op = first;
+      ready_hold_cycles = 30;
+      packet = push_config(off ? 32'h200 : 32'h0);
+      second = push_op(KIND_LOAD, 0, line, 0, 8, 0, 3, 0, 24);
+      settle($sformatf("packet (%0d) held behind the L2 with a load behind it", off));
+      ready_hold_op = null;
+      if (packet.done_cycle <= first.last_request_cycle || second.taken_cycle < 0
+          || second.taken_cycle >= packet.done_cycle)
+        fail($sformatf("%s completed in cycle %0d, the older load's last request was taken in cycle %0d and the younger load in cycle %0d",
+                       packet.describe(), packet.done_cycle, first.last_request_cycle, second.taken_cycle));
+      if (off && second.reads_held != 1)
+        fail($sformatf("%s behind %s did not wait for %s, freed in cycle %0d", second.describe(),
+                       packet.describe(), entry.describe(), entry.free_cycle));
+      if (!off && second.reads_beside_entry != 1)
+        fail($sformatf("%s behind %s did not forward from %s, freed in cycle %0d", second.describe(),
+                       packet.describe(), entry.describe(), entry.free_cycle));
+    end
+  endtask
+
+  // A store that stays in the mirror while 70 ops and 7 packets pass, so that the load under
+  // bit 9 behind them is more than half the 7-bit space ahead of the store's vseq. The store
+  // must still count as older: the read waits for its free, comes at f + 3 and returns the
+  // stored doubleword. Seen to fail with the mirror's older flag dropped once the line
+  // generator is 64 or more numbers past the entry's vseq.
+  task automatic test_forwarding_off_wrap();
+    vector_op load;
+    scalar_access store;
+    bit [39:0] area;
+    int waited;
+    int held_from;
+    area = 40'h00_006e_0000;
+    probe_percent = 0;
+    l2_latency_min = 16;
+    l2_latency_max = 16;
+    l2_oldest_first = 1;
+    l2_req_ready_percent = 100;
+
+    // Start the store's vseq high enough that the numbers behind it wrap past 127
+    void'(push_config(0));
+    while (model.next_seq < 7'd50)
+      void'(push_op(KIND_LOAD, 0, area + 40'h4000 + 40'(model.next_seq) * 40'h40, 0, 8, 0, 3, 0, 0));
+
+    // sd to word 3 of the line, one-line ops and packets elsewhere, then packet (1) and
+    // vle64.v of the store's line
+    store = push_scalar(1, area + 40'h18, 8, random_data());
+    store.drain_delay = 1000000;
+    for (int k = 0; k < 77; k++) begin
+      if (k % 11 == 10)
+        void'(push_config(k % 22 == 10 ? 32'h200 : 32'h0));
+      else
+        void'(push_op(k % 2 ? KIND_STORE : KIND_LOAD, 0, area + 40'h1000 + 40'(k) * 40'h40, 0, 8, 0, 3, 0,
+                      (k % 4) * 8));
+    end
+    void'(push_config(32'h200));
+    load = push_op(KIND_LOAD, 0, area, 0, 8, 0, 3, 0, 16);
+    if (7'(load.seq - store.vseq) < 7'd64 || load.seq >= store.vseq)
+      fail($sformatf("%s is not more than 63 numbers past the vseq of %s across the wrap", load.describe(),
+                     store.describe()));
+
+    // Hold the store until the load's read has waited at the mirror for a while, then drain
+    // and free it. The port takes the load long before the line generator reaches it, so the
+    // wait starts once every older line request has been accepted.
+    waited = 0;
+    forever begin
+      bit reached;
+      reached = 0;
+      if (request_expect.size() > 0)
+        if (request_expect[0].op == load)
+          reached = 1;
+      if (reached)
+        break;
+      @(sampled);
+      waited = waited + 1;
+      if (waited > 3000)
+        fail($sformatf("the line generator did not reach %s", load.describe()));
+    end
+    held_from = cycle;
+    wait_cycles(20);
+    if (store.alloc_cycle < 0 || !in_mirror(store) || load.requests_accepted != 0)
+      fail($sformatf("%s was not held by %s in the mirror", load.describe(), store.describe()));
+    foreach (alloc_order[k])
+      if (store_buffer[alloc_order[k]].access == store)
+        store_buffer[alloc_order[k]].drain_at = cycle;
+    settle("bit 9 with an older store held past 77 sequence numbers");
+
+    if (load.reads_held != 1 || load.least_wait != 3)
+      fail($sformatf("%s made %0d line reads after %s left the mirror in cycle %0d, the first in cycle f + %0d (f + 3 with the L2 ready and the limit open)",
+                     load.describe(), load.reads_held, store.describe(), store.free_cycle, load.least_wait));
+    for (int b = 0; b < 8; b++)
+      if (rf_regs.bytes[16 * 64 + 24 + b] != store.value[8*b +: 8])
+        fail($sformatf("%s returned 0x%02h in byte %0d of element 3, %s wrote 0x%02h", load.describe(),
+                       rf_regs.bytes[16 * 64 + 24 + b], b, store.describe(), store.value[8*b +: 8]));
+    $display("bit 9 across the wrap: %s held by %s from cycle %0d, freed in cycle %0d, l2_req_valid in cycle %0d (f + %0d)",
+             load.describe(), store.describe(), held_from, store.free_cycle,
+             store.free_cycle + load.least_wait, load.least_wait);
+  endtask
+
+  // Resets in mid-traffic with bit 9 set and a load held at the mirror. The reset clears the
+  // bit, so a load of a line with an older store in the mirror forwards after it, and every
+  // port that the block opens takes a transfer in its first ready cycle. Seen to fail with the
+  // bit kept through the reset and with the bit reset to 1, and the guards on the stimulus with
+  // the store freed early, the responses all taken before the reset, the first command held
+  // back and the scalar load left out.
+  task automatic test_reset_forwarding_off();
+    int low_cycles [3];
+    string ports [4];
+    string readies [4];
+    low_cycles[0] = 1;
+    low_cycles[1] = 2;
+    low_cycles[2] = 5;
+    ports[0] = "vi_cmd";
+    readies[0] = "vi_cmd";
+    ports[1] = "l2_rsp";
+    readies[1] = "l2_rsp";
+    ports[2] = "sc_sb_alloc";
+    readies[2] = "sc";
+    ports[3] = "sc_chk";
+    readies[3] = "sc";
+    for (int round = 0; round < 3; round++) begin
+      bit [39:0] area;
+      vector_op held;
+      vector_op after;
+      scalar_access store;
+      int waited;
+      int owed;
+      bit slowed;
+      string report;
+      area = 40'h00_0074_0000 + 40'(round) * 40'h10000;
+      default_settings();
+      l2_latency_min = 20;
+      l2_latency_max = 50;
+      l2_oldest_first = 0;
+      rf_read_latency_min = 3;
+      rf_read_latency_max = 6;
+      probe_percent = 40;
+      drain_delay_max = 40;
+
+      void'(push_config(32'h200));
+      store = push_scalar(1, area + 8, 8, random_data());
+      store.drain_delay = 300;
+      void'(push_op(KIND_STORE, 1, area + 40'h1000, 128, 16, 0, 3, 0, 2));
+      void'(push_op(KIND_LOAD, 1, area + 40'h3000, 192, 24, 0, 2, 0, 4));
+      held = push_op(KIND_LOAD, 0, area, 0, 64, 0, 0, 0, 0);
+      void'(push_scalar(0, area + 40'h1000, 8, 0));
+      void'(push_scalar(1, area + 40'h3000, 4, random_data()));
+      waited = 0;
+      forever begin
+        bit built;
+        built = held.taken_cycle >= 0 && l2_outstanding >= 6 && checks_in_flight.size() > 0;
+        if (request_expect.size() == 0)
+          built = 0;
+        else if (request_expect[0].op != held)
+          built = 0;
+        if (built)
+          break;
+        @(sampled);
+        waited = waited + 1;
+        if (waited > 400)
+          fail("traffic did not build up around the held load before the reset");
+      end
+      wait_cycles(4);
+      if (held.requests_accepted != 0 || !in_mirror(store))
+        fail($sformatf("%s was not held at the mirror when the reset came", held.describe()));
+
+      owed = 0;
+      slowed = 0;
+      foreach (l2_pending[k])
+        if (!l2_pending[k].performed) begin
+          if (!slowed)
+            l2_pending[k].due = cycle + 40 + low_cycles[round];
+          else
+            l2_pending[k].due = cycle;
+          slowed = 1;
+          owed = owed + 1;
+        end
+      if (owed < 2)
+        fail($sformatf("%0d line requests owed by the L2 at the reset, two at least", owed));
+      reset_block(low_cycles[round]);
+
+      void'(push_op(KIND_LOAD, 0, area + 40'h5000, 0, 16, 0, 2, 0, 20));
+      store = push_buffered_store(area + 40'h6008, 8, random_data(), 60);
+      void'(push_scalar(0, area + 40'h7000, 8, 0));
+      after = push_op(KIND_LOAD, 0, area + 40'h6000, 0, 64, 0, 0, 0, 24);
+      void'(push_op(KIND_STORE, 0, area + 40'h6000, 0, 8, 0, 3, 0, 26));
+      wait_release();
+      settle($sformatf("reset of %0d cycles with bit 9 set", low_cycles[round]));
+      if (after.reads_beside_entry != 1)
+        fail($sformatf("%s after the reset did not forward from %s, freed in cycle %0d: bit 9 outlived the reset",
+                       after.describe(), store.describe(), store.free_cycle));
+      report = "";
+      foreach (ports[k]) begin
+        if (!first_transfer.exists(ports[k]) || !first_ready.exists(readies[k]))
+          fail($sformatf("no %s transfer after the reset of %0d cycles", ports[k], low_cycles[round]));
+        if (first_transfer[ports[k]] != first_ready[readies[k]])
+          fail($sformatf("first %s transfer after the reset in cycle +%0d, its ready first high in cycle +%0d",
+                         ports[k], first_transfer[ports[k]] - release_cycle,
+                         first_ready[readies[k]] - release_cycle));
+        report = {report, $sformatf(" %s +%0d", ports[k], first_transfer[ports[k]] - release_cycle)};
+      end
+      $display("reset of %0d cycles with bit 9 set released in cycle %0d, first transfers:%s, stale response in cycle +%0d",
+               low_cycles[round], release_cycle, report, stale_taken - release_cycle);
+    end
+
+    // Packet (1) as the last command before the reset, completed while the L2 still owes the
+    // older store's acknowledgements. Seen to fail with the bit written whenever the request
+    // walker holds a packet rather than when the packet completes, and the guards with the
+    // L2 holding back the store's requests and with every acknowledgement taken early.
+    begin
+      bit [39:0] area;
+      vector_op store_op;
+      vector_op packet;
+      vector_op after;
+      scalar_access store;
+      int waited;
+      area = 40'h00_007a_0000;
+      default_settings();
+      store_op = push_op(KIND_STORE, 0, area, 0, 32, 0, 3, 0, 8);
+      store_op.extra_latency = 80;
+      packet = push_config(32'h200);
+      waited = 0;
+      while (packet.done_cycle < 0) begin
+        @(sampled);
+        waited = waited + 1;
+        if (waited > 400)
+          fail($sformatf("%s did not complete", packet.describe()));
+      end
+      wait_cycles(2);
+      if (store_op.responses_taken == store_op.requests.size())
+        fail($sformatf("%s was acknowledged before the reset", store_op.describe()));
+      reset_block(2);
+
+      store = push_buffered_store(area + 40'h1008, 8, random_data(), 60);
+      after = push_op(KIND_LOAD, 0, area + 40'h1000, 0, 8, 0, 3, 0, 16);
+      wait_release();
+      settle("reset behind a completed packet (1)");
+      if (after.reads_beside_entry != 1)
+        fail($sformatf("%s after the reset did not forward from %s, freed in cycle %0d: bit 9 outlived the reset",
+                       after.describe(), store.describe(), store.free_cycle));
+    end
+  endtask
+
   // Reset in mid-traffic, then an access on every port as soon as it is ready
   task automatic test_reset();
     int low_cycles [3];
@@ -2997,6 +3439,8 @@
       random_traffic(25, 60, 5, 32);
       settle($sformatf("timed reset %0d", round));
     end
+    if (REVISION >= 3)
+      test_reset_forwarding_off();
   endtask
 
   // Cases of the design review
@@ -3684,6 +4128,11 @@
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     settle("end of run");
+    if (REVISION >= 3)
+      $display("bit 9: %0d line reads of %0d loads came after an older store in their line left the mirror, %0d line reads left beside an older store with the bit at 0",
+               reads_held, loads_held, reads_beside_entry);
+    if (REVISION >= 3 && reads_held > 0)
+      $display("bit 9: the least time from the free of the last older store to the read was %0d cycles", least_wait);
     $display("revision %0d: checks %0d (stalled %0d, stall forced %0d, pass forced %0d, %0d directed), scalar loads %0d (%0d missed), register writes %0d, line requests %0d, peak outstanding %0d, resets %0d",
              REVISION, checks_judged, checks_stalled, stalls_forced, passes_forced, expectations_judged,
              scalar_loads_checked, scalar_misses, register_writes, line_requests, l2_outstanding_peak,
