Revision A (nfe_reva): admin reserve on the slot claim.

A claim for a chunk of a Read or Write is refused while two or fewer slots
are free, so the last two slots are left to the firmware claimant, which
carries the transfers of admin commands. The firmware and SD claimants are
not held back, and the credit compare is unchanged. The free slots are
counted in slot_mgr by a tree saturated at three, which lies on the
one-cycle claim path.

The edge_cases run gains a case in which Read chunks, and then Write chunks,
wait for their data until an admin transfer has completed. It checks, from
the credit count, that the chunks take 30 of the 32 slots and that the admin
transfer still gets one, and it fails on the base RTL.

Files: rtl/slot_mgr.v, tb/nfe_tb.sv, model/nfe_ref.sv, doc/spec.rst,
doc/interface.rst.

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -905,8 +905,12 @@
 The block starts with no credit after reset. Every cycle with
 ``be_credit_valid`` high adds one credit, and the count saturates at 63. The
 back end grants its capacity this way after reset. A slot claim needs at least
-one credit and takes one. A chunk that is sent to the back end (READ, WRITE or
-XFER for its slot) has its credit returned by the back end on
+one credit and takes one. In revision A a chunk of a Read or Write is also
+claimed only while three or more slots are free, so the last two slots are
+left to firmware transfers, which carry the data of admin commands. Firmware
+transfers and SD blocks may take every slot. A chunk that is sent to the back
+end (READ, WRITE or XFER for its slot) has its credit returned by the back
+end on
 ``be_credit_valid`` once the back end has finished with it. A slot that is
 released without its chunk ever reaching the back end (a failed host read,
 CC.EN cleared or an SD abort before sending) gives its credit back to the
@@ -1243,6 +1247,11 @@
    * - Several slot claims in one cycle
      - One grant a cycle, round robin over claimants 0 to 3 starting after the
        one granted last. The others stay requested.
+   * - A firmware transfer and a Read or Write chunk claim in one cycle
+       (revision A)
+     - With three or more slots free, round robin as above. With two or
+       fewer, the firmware transfer is granted and the chunk stays requested
+       until three slots are free.
    * - A slot release and a claim in one cycle
      - The release takes effect in the second cycle after it, so the released
        slot can be granted from then on.
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -454,10 +454,9 @@
 that drops its request on a disable or an SD abort can still be granted in the
 two cycles after, so it leaves its claim state only when no grant has come by
 then. The routed base keeps at least 2.0 ns of setup slack at the slow corner
-on every path through the claim. The admin reserve of revision A adds about 40
-gates there (a compare of the free-slot count against two, gating every grant
-except the firmware claimant's), and the 2.0 ns covers that logic and the
-detour of ECO cells placed in the free space beside ``slot_mgr``.
+on every path through the claim. In this revision the count of free slots and
+the mask of the Read and Write requests of the admin reserve lie on that path
+(`Admin reserve`_).
 
 
 Throughput and sizing
@@ -1313,6 +1312,116 @@
 fills leaves to 8 and a new flop would otherwise break the limit or go to a
 distant leaf.
 
+Admin reserve
+~~~~~~~~~~~~~
+
+Revision A keeps two slots for admin commands. A claim for a chunk of a Read
+or Write is refused while two or fewer slots are free, and the transfers of
+admin commands, which the firmware claimant carries, may take the last two.
+
+.. list-table:: Claims under the admin reserve
+   :header-rows: 1
+   :widths: 26 44 30
+
+   * - claimant
+     - claims
+     - granted while free slots are
+   * - 0 NVMe read, 1 NVMe write
+     - chunks of Read and Write
+     - 3 or more
+   * - 2 firmware
+     - transfers of admin commands, and of firmware commands from I/O queues
+     - 1 or more
+   * - 3 SD
+     - SD blocks
+     - 1 or more
+
+The firmware claimant is not held back. It carries every admin transfer, and
+with them the transfers of the few other opcodes that the I/O queues hand to
+firmware, which it does not tell apart. It takes one transfer at a time, so
+an I/O transfer held back there would also hold back every admin transfer
+queued behind it. Telling the two apart would also take a select of the
+command's queue in ``cmd_exec`` and a flop in ``slot_mgr``, about 40 to 70
+cells on top of the reserve itself, against the 200 cells of the ECO. A
+firmware transfer of an I/O queue may therefore take one of the last two
+slots, and an admin transfer then waits until it ends, which it does without
+waiting for any other command.
+
+The SD claimant is not held back either. SD mode has no admin queue and no
+other claimant requests in it, so a reserve there would only leave two slots
+unused.
+
+The credit compare is unchanged. Every claim, held back or not, needs one
+credit and takes one. Slots belong to the block, so only the block can keep
+some for admin commands. Credits are the back end's capacity, which it grants
+and returns itself, so a back end that asks for an admin transfer while Read
+and Write chunks hold its other credits must keep one for that transfer.
+
+The free slots are counted from the busy bits in a tree of pairs, quads,
+groups of eight and halves, with each count saturated at three. While the
+count is below three the requests of claimants 0 and 1 are masked before the
+round robin. When a firmware transfer and a Read or Write chunk claim in one
+cycle with three or more slots free, the round robin decides as in the base.
+With two or fewer free only the firmware transfer takes part, so it is
+granted whatever the round-robin position, the chunk stays requested, and
+the round robin goes on after the firmware claimant.
+
+With the reserve, Read and Write chunks share 30 slots. In the sustained
+workload run each direction still takes 275 cycles a page, and the mixed
+figure is 307 cycles a page, 309 in the base (workload run, commit 542a88c).
+
+The issue engine of ``cmd_exec`` takes commands in the order in which they
+were fetched. The reserve therefore serves the transfers of admin commands
+that have already been handed to the back end. An admin command fetched
+behind a Read or Write whose chunk waits for a slot is handed on once that
+chunk has been granted, which takes a third free slot.
+
+The count and the mask lie on the one-cycle claim path. Their delay was
+measured on the base and on this revision, each synthesized with the flow's
+settings, as the whole block (flat, ``NUM_TAGS`` 16) and as ``slot_mgr``
+alone, and timed by OpenSTA at the slow corner with no wire load (``make
+reva-claim-path``). The whole block takes the flow's constraints in mode
+``func``, and ``slot_mgr`` those of the core clock. All figures are
+estimates, since placement adds wire delay and repair buffers.
+
+.. list-table:: Claim path without wires, slow corner
+   :header-rows: 1
+   :widths: 52 16 16 16
+
+   * - netlist and path
+     - base
+     - revision A
+     - difference
+   * - whole block, worst path through the claim
+     - 4.609 ns
+     - 4.650 ns
+     - +0.041 ns
+   * - whole block, the base's worst path (``busy[10]`` to
+       ``credit_count[5]``)
+     - 4.609 ns
+     - 4.435 ns
+     - -0.174 ns
+   * - ``slot_mgr`` alone, worst path through the claim
+     - 2.134 ns
+     - 2.302 ns
+     - +0.168 ns
+   * - ``slot_mgr`` alone, the base's worst path (``credit_seen`` to
+       ``credit_count[5]``)
+     - 2.134 ns
+     - 2.155 ns
+     - +0.021 ns
+
+ABC maps the flat block anew for every change, and its mapping of the claim
+moves by a few tenths of a nanosecond from one synthesis to the next, more
+than the reserve adds, so the whole-block figures show that restructuring
+rather than the reserve. In ``slot_mgr`` alone the revision's worst path
+runs from a busy bit through the count and the mask to ``last_grant``, 0.17
+ns longer than the base's worst path, which moves by 0.02 ns. The reserve
+therefore adds about 0.17 ns to the claim, and the base must keep at least
+0.47 ns of setup slack on every path through it, which is that delay and 0.3
+ns for the detour of ECO cells placed beside ``slot_mgr``. This lies within
+the 2.0 ns required of the routed base. Synthesized alone, ``slot_mgr`` grows
+from 722 to 822 cells and gains no flop.
 
 Internal interfaces
 -------------------
diff -ruN a/model/nfe_ref.sv b/model/nfe_ref.sv
--- a/model/nfe_ref.sv
+++ b/model/nfe_ref.sv
@@ -88,6 +88,7 @@
     bit [10:0] final_status;
     bit [31:0] final_dw0;
     bit        final_hold;
+    bit        xfer_hold;
     int        fault;
     longint    fault_offset;
     int        fault_on_list;
diff -ruN a/rtl/slot_mgr.v b/rtl/slot_mgr.v
--- a/rtl/slot_mgr.v
+++ b/rtl/slot_mgr.v
@@ -28,6 +28,9 @@
     reg  [3:0]  refund_seen;
     reg         credit_seen;
 
+    // requests that the admin reserve lets through
+    wire [3:0] eligible;
+
     // round robin, starting after the last grant
     reg  [3:0] grant;
 
@@ -35,28 +38,28 @@
         grant = 4'd0;
         case (last_grant)
             4'b0001: begin
-                if (request[1])      grant = 4'b0010;
-                else if (request[2]) grant = 4'b0100;
-                else if (request[3]) grant = 4'b1000;
-                else if (request[0]) grant = 4'b0001;
+                if (eligible[1])      grant = 4'b0010;
+                else if (eligible[2]) grant = 4'b0100;
+                else if (eligible[3]) grant = 4'b1000;
+                else if (eligible[0]) grant = 4'b0001;
             end
             4'b0010: begin
-                if (request[2])      grant = 4'b0100;
-                else if (request[3]) grant = 4'b1000;
-                else if (request[0]) grant = 4'b0001;
-                else if (request[1]) grant = 4'b0010;
+                if (eligible[2])      grant = 4'b0100;
+                else if (eligible[3]) grant = 4'b1000;
+                else if (eligible[0]) grant = 4'b0001;
+                else if (eligible[1]) grant = 4'b0010;
             end
             4'b0100: begin
-                if (request[3])      grant = 4'b1000;
-                else if (request[0]) grant = 4'b0001;
-                else if (request[1]) grant = 4'b0010;
-                else if (request[2]) grant = 4'b0100;
+                if (eligible[3])      grant = 4'b1000;
+                else if (eligible[0]) grant = 4'b0001;
+                else if (eligible[1]) grant = 4'b0010;
+                else if (eligible[2]) grant = 4'b0100;
             end
             default: begin
-                if (request[0])      grant = 4'b0001;
-                else if (request[1]) grant = 4'b0010;
-                else if (request[2]) grant = 4'b0100;
-                else if (request[3]) grant = 4'b1000;
+                if (eligible[0])      grant = 4'b0001;
+                else if (eligible[1]) grant = 4'b0010;
+                else if (eligible[2]) grant = 4'b0100;
+                else if (eligible[3]) grant = 4'b1000;
             end
         endcase
     end
@@ -87,7 +90,50 @@
     assign lowest_index[1] = |(lowest & 32'hCCCCCCCC);
     assign lowest_index[0] = |(lowest & 32'hAAAAAAAA);
 
-    wire       claim = (|request) & (|group_free) & credit_ok;
+    // admin reserve
+    // a read or write chunk is claimed only while three or more slots are
+    // free, so that the last two are left to the firmware claimant, which
+    // carries the admin transfers. The count saturates at three and is merged
+    // in a tree of pairs, quads, groups and halves.
+    function [2:0] merge;
+        input [2:0] a;
+        input [2:0] b;
+        begin
+            merge[0] = a[0] | b[0];
+            merge[1] = a[1] | b[1] | (a[0] & b[0]);
+            merge[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
+        end
+    endfunction
+
+    wire [47:0] count_pair;
+    wire [23:0] count_quad;
+    wire [11:0] count_group;
+    wire [5:0]  count_half;
+
+    genvar node;
+    generate
+        for (node = 0; node < 16; node = node + 1) begin : pairs
+            assign count_pair[3*node +: 3] = merge({2'd0, free[2*node]}, {2'd0, free[2*node+1]});
+        end
+        for (node = 0; node < 8; node = node + 1) begin : quads
+            assign count_quad[3*node +: 3] = merge(count_pair[6*node +: 3], count_pair[6*node+3 +: 3]);
+        end
+        for (node = 0; node < 4; node = node + 1) begin : groups
+            assign count_group[3*node +: 3] = merge(count_quad[6*node +: 3], count_quad[6*node+3 +: 3]);
+        end
+        for (node = 0; node < 2; node = node + 1) begin : halves
+            assign count_half[3*node +: 3] = merge(count_group[6*node +: 3], count_group[6*node+3 +: 3]);
+        end
+    endgenerate
+
+    wire [2:0] count_all = merge(count_half[2:0], count_half[5:3]);
+    wire       spare = count_all[2];
+
+    // the firmware claimant carries the admin transfers, and the SD claimant
+    // requests alone in SD mode, so neither is held back
+    assign eligible = request & {1'b1, 1'b1, spare, spare};
+
+    wire       claim = (|eligible) & (|group_free) & credit_ok;
     wire [3:0] grant_next = claim ? grant : 4'd0;
 
     wire [31:0] release_mask = (release_seen[0] ? (32'd1 << release_seen_slot[4:0]) : 32'd0) |
diff -ruN a/tb/nfe_tb.sv b/tb/nfe_tb.sv
--- a/tb/nfe_tb.sv
+++ b/tb/nfe_tb.sv
@@ -974,6 +974,11 @@
   bit be_done_hold;
   be_work be_done_held[$];
 
+  // chunks wait at the back end while this is set, a READ chunk before its
+  // data and a WRITE chunk before its DONE. Other transfers go on.
+  bit be_hold_chunks;
+  be_work be_held_writes[$];
+
   function automatic int be_latency();
     return $urandom_range(be_latency_max, be_latency_min);
   endfunction
@@ -1047,6 +1052,7 @@
     be_rd_current = null;
     be_wr_list.delete();
     be_wr_words.delete();
+    be_held_writes.delete();
     be_sts_list.delete();
     fw_table.delete();
     be_abort_wait.delete();
@@ -1075,6 +1081,9 @@
     foreach (be_wr_list[i])
       if (be_wr_list[i].id == id)
         be_wr_list[i].aborted = 1;
+    foreach (be_held_writes[i])
+      if (be_held_writes[i].id == id)
+        be_held_writes[i].aborted = 1;
     fw_table.delete(id);
   endfunction
 
@@ -1227,7 +1236,7 @@
         idle = be_rd_current == null;
         if (idle && !(be_gaps && $urandom_range(2) == 0))
           foreach (be_rd_list[i])
-            if (be_rd_list[i].due <= cycle) begin
+            if (be_rd_list[i].due <= cycle && !(be_hold_chunks && be_rd_list[i].op == 0)) begin
               be_rd_current = be_rd_list[i];
               be_rd_list.delete(i);
               be_rd_beat = 0;
@@ -1304,7 +1313,10 @@
                                be_wr_words[w], work.cmd.data[work.offset / 4 + w]));
           void'(be_wr_list.pop_front());
           be_wr_words.delete();
-          be_transfer_done(work);
+          if (be_hold_chunks && work.op == 1)
+            be_held_writes.push_back(work);
+          else
+            be_transfer_done(work);
         end
       end
       be_wr_hold = be_wr_valid && !be_wr_ready;
@@ -1368,11 +1380,17 @@
           be_sts_valid <= 0;
       end
 
+      if (!be_hold_chunks)
+        while (be_held_writes.size() > 0)
+          be_transfer_done(be_held_writes.pop_front());
+
       foreach (fw_table[id])
         if (!fw_table[id].waiting && fw_table[id].due <= cycle) begin
           fw_state state;
           state = fw_table[id];
           if (state.step < state.cmd.xfer_bytes.size()) begin
+            if (state.cmd.xfer_hold)
+              continue;
             state.request = {32'(state.cmd.xfer_offset[state.step]), 16'(state.cmd.xfer_bytes[state.step]), 15'h0,
                              1'(state.cmd.xfer_to_host[state.step])};
             state.waiting = 1;
@@ -3380,6 +3398,9 @@
     bit [31:0] value;
     nfe_cmd cmd;
     int reads_peak;
+    int slots_held;
+    int slots_before;
+    string kind;
     power_up(1);
     nvme_start(16, 1, 16, 32);
     cpld_unasked_ok = 1;
@@ -3527,6 +3548,40 @@
                      NUM_TAGS));
     wait_idle(60000);
 
+    // with two slots free, Read and then Write chunks wait and an admin
+    // transfer still gets a slot. The slots held are counted from the credits.
+    for (int direction = 0; direction < 2; direction++) begin
+      if (direction == 0)
+        kind = "Read";
+      else
+        kind = "Write";
+      cmd = make_firmware(0, OP_GET_LOG, 512, 1, 0, 512);
+      cmd.xfer_hold = 1;
+      submit(cmd);
+      while (cmd.be_id < 0)
+        @(posedge clk_core);
+      be_hold_chunks = 1;
+      for (int i = 0; i < 5; i++)
+        submit(make_io(1 + i % 4, direction == 0 ? OP_READ : OP_WRITE, 7, 0, 0));
+      slots_held = 0;
+      slots_before = -1;
+      while (slots_held == 0 || slots_held != slots_before) begin
+        slots_before = slots_held;
+        repeat (300) @(posedge clk_core);
+        ring_read(8'h01, value);
+        slots_held = be_capacity - value[13:8];
+      end
+      if (slots_held != 30)
+        miss($sformatf("%0d %s chunks hold slots at the back end, expected 30 with two slots kept", slots_held, kind));
+      cmd.xfer_hold = 0;
+      for (int waited = 0; !cmd.done && waited < 4000; waited++)
+        @(posedge clk_core);
+      if (!cmd.done)
+        miss($sformatf("an admin transfer found no slot while %s chunks held the others", kind));
+      be_hold_chunks = 0;
+      wait_idle(60000);
+    end
+
     random_traffic(10, 1);
     wait_idle(60000);
     check_counters();
