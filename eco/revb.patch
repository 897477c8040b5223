Revision B (nfe_revb): PRP offset check.

Every entry read from a PRP list, the pointer to the next list page included,
must have a zero offset. prp_walker checks the entries as the list is written
into the PRP cache and ends the fetch with list_offset_err, and cmd_exec
completes the command through its status collection with PRP Offset Invalid
(13h). The list is fetched before the first chunk, so no data moves. PRP1 and
the list pointer in PRP2 keep their offsets.

The errors run gains a case for each position: the first entry of a list, a
later one, one in a chained list page and the pointer to that page. The
reference model fails any data read, memory write or back-end chunk of such a
command, so the case fails on the base RTL.

Files: rtl/prp_walker.v, rtl/cmd_exec.v, rtl/nfe.v, tb/nfe_tb.sv,
model/nfe_ref.sv, doc/spec.rst, doc/interface.rst.

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -784,7 +784,9 @@
 Field without moving data. PRP1 may have any dword offset. PRP2 is the second
 page or a pointer to a PRP list, which starts at a qword offset in its page.
 The last entry of a list page points to the next list page when more entries
-remain.
+remain. In revision B every entry read from a list, the pointer to the next
+list page included, must have bits ``[11:0]`` at zero. Otherwise the command
+completes with PRP Offset Invalid (13h) without moving data.
 
 A Read or Write completes after every chunk has answered DONE and, for a
 Read, its data has been accepted on ``pcie_tx``. Its status is the first
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1313,6 +1313,56 @@
 fills leaves to 8 and a new flop would otherwise break the limit or go to a
 distant leaf.
 
+PRP offset check
+~~~~~~~~~~~~~~~~
+
+Revision B checks the offset of every entry read from a PRP list. PRP1 and
+the list pointer in PRP2 keep their offsets as in the base. The check is made
+in ``prp_walker`` while the list is written into the PRP cache. Each cache
+write carries up to two entries, and the low dword of an entry (dword 0 or 2
+of the row, as the write's mask gives it) must have bits ``[11:0]`` at zero.
+The pointer to the next list page is read from the list like an entry and is
+checked in the same way. A non-zero offset sets a flag of the list fetch
+(``list_offset_bad``), which is cleared when the next list is accepted. When
+the first list page holds a bad entry, the second fetch of a chained list is
+not started, so no list is read from an address with an offset.
+
+.. list-table:: Entries and pointers under the offset check
+   :header-rows: 1
+   :widths: 44 56
+
+   * - PRP
+     - offset
+   * - PRP1
+     - any dword offset, not checked
+   * - PRP2 as the second page of a two-page transfer
+     - not read from a list, and its offset bits are ignored as in the base
+   * - PRP2 as the pointer to a list
+     - any qword offset, not checked
+   * - first entry of a list, a later one, an entry in a chained list page
+     - must be zero
+   * - pointer to the next list page
+     - must be zero
+
+The fetch then ends with ``list_err`` and ``list_offset_err`` set, and
+``cmd_exec`` takes the error into the status collection as the base takes a
+failed list read, with status PRP Offset Invalid (13h) in place of Data
+Transfer Error (04h). The list of a command is fetched whole before its first
+chunk is claimed, so the command completes without a chunk, a host data read
+or a memory write, and nothing moves after the error is seen. The CQ entry
+follows at once, since no chunk holds a slot. When a part of the list read
+fails as well, the failed read is reported (04h), because the entries that it
+brought cannot be trusted. The region of the PRP cache is freed at the end of
+the fetch, as after a failed read.
+
+The check adds three flops, all on the free-running clock and off the claim
+path: ``list_offset_bad`` and ``list_offset_err`` in ``prp_walker``, and in
+``cmd_exec`` one bit of ``issue_note_status``, which tells 13h apart from 02h
+and 04h (bits 0 and 4 of 13h are always equal and are kept as one flop). The
+added logic comes to about 25 gates. Synthesized alone, neither module grows
+by more than the scatter of ABC's mapping (``prp_walker`` 4,518 to 4,512
+cells, ``cmd_exec`` 15,231 to 15,227).
+
 
 Internal interfaces
 -------------------
diff -ruN a/model/nfe_ref.sv b/model/nfe_ref.sv
--- a/model/nfe_ref.sv
+++ b/model/nfe_ref.sv
@@ -27,6 +27,7 @@
   localparam bit [10:0] SC_OK       = 11'h000;
   localparam bit [10:0] SC_INVALID  = 11'h002;
   localparam bit [10:0] SC_TRANSFER = 11'h004;
+  localparam bit [10:0] SC_OFFSET   = 11'h013;
   localparam bit [10:0] SC_MEDIA    = 11'h281;
 
   // injected host faults
@@ -75,6 +76,9 @@
     bit        hardware;
     bit [63:0] pages[$];
     bit [63:0] lists[$];
+    bit [63:0] entry_address[$];
+    bit [63:0] pointer_address[$];
+    bit        offset_error;
     bit [31:0] data[];
     bit        written[];
     int        written_count;
@@ -374,6 +378,8 @@
         list_page = alloc_page(PG_LIST, high);
         page_of(list_page).cmd = cmd;
         cmd.lists.push_back(list_page);
+        cmd.entry_address.delete();
+        cmd.pointer_address.delete();
         entry_address = list_page + list_offset;
         cmd.prp2 = entry_address;
         p = 1;
@@ -385,10 +391,12 @@
             cmd.lists.push_back(list_page);
             write_dword(entry_address, list_page[31:0]);
             write_dword(entry_address + 4, list_page[63:32]);
+            cmd.pointer_address.push_back(entry_address);
             entry_address = list_page;
           end else begin
             write_dword(entry_address, cmd.pages[p][31:0]);
             write_dword(entry_address + 4, cmd.pages[p][63:32]);
+            cmd.entry_address.push_back(entry_address);
             entry_address += 8;
             p++;
           end
@@ -396,6 +404,14 @@
       end
     endfunction
 
+    // an offset put into a list entry or a next-list pointer, after which the
+    // command completes with PRP Offset Invalid and moves no data
+    function automatic void set_list_offset(nfe_cmd cmd, bit [63:0] entry, bit [11:0] offset);
+      write_dword(entry, read_dword(entry) | offset);
+      cmd.offset_error = 1;
+      cmd.expect_status = SC_OFFSET;
+    endfunction
+
     // host data, or the data predicted for the host
     function automatic void fill_data(nfe_cmd cmd);
       cmd.data = new[cmd.bytes / 4];
@@ -528,6 +544,8 @@
           offset = page.base_offset + address[11:0];
           if (page.cmd.to_host)
             return $sformatf("MRd from to-host buffer %h (cid %h)", address, page.cmd.cid);
+          if (page.cmd.offset_error)
+            return $sformatf("MRd %h of cid %h after its PRP offset error", address, page.cmd.cid);
           if (offset < 0 || offset + bytes > page.cmd.bytes)
             return $sformatf("MRd %h +%0d outside buffer of cid %h", address, bytes, page.cmd.cid);
           return "";
@@ -551,6 +569,8 @@
       cmd = page.cmd;
       if (!cmd.to_host)
         return $sformatf("MWr into to-device buffer %h of cid %h", address, cmd.cid);
+      if (cmd.offset_error)
+        return $sformatf("MWr %h of cid %h after its PRP offset error", address, cmd.cid);
       offset = page.base_offset + address[11:0];
       if (offset < 0 || offset >= cmd.bytes)
         return $sformatf("MWr %h outside buffer of cid %h (offset %0d)", address, cmd.cid, offset);
@@ -788,6 +808,9 @@
         return $sformatf("%s chunk for LBA %0d that no command owns", op == 0 ? "READ" : "WRITE", lba);
       end
       cmd = lba_owner[lba];
+      if (cmd.offset_error)
+        return $sformatf("%s chunk for LBA %0d of cid %h after its PRP offset error", op == 0 ? "READ" : "WRITE", lba,
+                         cmd.cid);
       if (data[95:64] != cmd.nsid || data[127:96] != 0)
         return $sformatf("chunk LBA %0d NSID field %h", lba, data[127:64]);
       if ((op == 0) != (cmd.opcode == OP_READ))
diff -ruN a/rtl/cmd_exec.v b/rtl/cmd_exec.v
--- a/rtl/cmd_exec.v
+++ b/rtl/cmd_exec.v
@@ -50,6 +50,7 @@
     output wire [5:0]   list_entries,
     input  wire         list_done,
     input  wire         list_err,
+    input  wire         list_offset_err,
     output reg          list_free_valid,
     output reg  [5:0]   list_free_id,
 
@@ -101,6 +102,7 @@
 
     localparam [10:0] STATUS_INVALID_FIELD  = 11'h002;
     localparam [10:0] STATUS_TRANSFER_ERROR = 11'h004;
+    localparam [10:0] STATUS_PRP_OFFSET     = 11'h013;
 
     integer i;
 
@@ -923,7 +925,7 @@
                 ISSUE_LIST_WAIT: begin
                     if (list_done) begin
                         if (list_err) begin
-                            issue_note_status <= STATUS_TRANSFER_ERROR;
+                            issue_note_status <= list_offset_err ? STATUS_PRP_OFFSET : STATUS_TRANSFER_ERROR;
                             issue_state <= ISSUE_ERROR;
                         end else begin
                             issue_state <= ISSUE_CHUNK;
diff -ruN a/rtl/nfe.v b/rtl/nfe.v
--- a/rtl/nfe.v
+++ b/rtl/nfe.v
@@ -849,6 +849,7 @@
     wire [5:0]   list_entries;
     wire         list_done;
     wire         list_err;
+    wire         list_offset_err;
     wire         list_free_valid;
     wire [5:0]   list_free_id;
     wire         job_valid;
@@ -1033,6 +1034,7 @@
         .list_entries    (list_entries),
         .list_done       (list_done),
         .list_err        (list_err),
+        .list_offset_err (list_offset_err),
         .list_free_valid (list_free_valid),
         .list_free_id    (list_free_id),
         .job_valid       (job_valid),
@@ -1075,6 +1077,7 @@
         .list_entries    (list_entries),
         .list_done       (list_done),
         .list_err        (list_err),
+        .list_offset_err (list_offset_err),
         .list_free_valid (list_free_valid),
         .list_free_id    (list_free_id),
         .job_valid       (job_valid),
diff -ruN a/rtl/prp_walker.v b/rtl/prp_walker.v
--- a/rtl/prp_walker.v
+++ b/rtl/prp_walker.v
@@ -16,6 +16,7 @@
     input  wire [5:0]   list_entries,
     output reg          list_done,
     output reg          list_err,
+    output reg          list_offset_err,
     input  wire         list_free_valid,
     input  wire [5:0]   list_free_id,
 
@@ -153,6 +154,7 @@
     reg  [5:0]  list_first;
     reg         list_second;
     reg         list_failed;
+    reg         list_offset_bad;
     reg  [12:0] list_rd_bytes;
     reg  [13:0] list_rd_dest_addr;
 
@@ -167,6 +169,20 @@
     wire list_accept = list_valid & list_ready;
     wire list_addr_clk;
 
+    // offset check of the list entries, on the low dword of each entry as it
+    // is written into the cache. The pointer to a next list page is an entry
+    // too and is checked in the same way.
+    wire entry_offset_bad = aw_hit & ((aw_mask[0] & (|aw_data[11:0])) | (aw_mask[2] & (|aw_data[75:64])));
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            list_offset_bad <= 1'b0;
+        else if (list_accept)
+            list_offset_bad <= 1'b0;
+        else if (entry_offset_bad)
+            list_offset_bad <= 1'b1;
+    end
+
     clock_gate u_gate_list (.clk(clk), .enable(list_accept | (list_state == LIST_SECOND)), .test_enable(scan_en), .gated_clk(list_addr_clk));
 
     always @(posedge list_addr_clk or negedge rst_n) begin
@@ -195,6 +211,7 @@
             list_rd_dest_addr <= 14'd0;
             list_done <= 1'b0;
             list_err <= 1'b0;
+            list_offset_err <= 1'b0;
         end else if (ctrl_clear) begin
             list_state <= LIST_IDLE;
             list_done <= 1'b0;
@@ -222,7 +239,7 @@
                         if (rd_end_err) begin
                             list_failed <= 1'b1;
                             list_state <= LIST_FINISH;
-                        end else if (!list_second && list_first != list_total) begin
+                        end else if (!list_second && list_first != list_total && !list_offset_bad) begin
                             list_state <= LIST_POINTER;
                         end else begin
                             list_state <= LIST_FINISH;
@@ -242,9 +259,11 @@
                     list_rd_dest_addr <= {2'd0, list_region, list_pointer_index[4:0], 3'd0};
                     list_state <= LIST_WAIT;
                 end
+                // a failed read takes precedence over an offset error in the same list
                 default: begin
                     list_done <= 1'b1;
-                    list_err <= list_failed;
+                    list_err <= list_failed | list_offset_bad;
+                    list_offset_err <= ~list_failed & list_offset_bad;
                     list_state <= LIST_IDLE;
                 end
             endcase
@@ -252,7 +271,7 @@
     end
 
     wire list_claims_region = list_accept;
-    wire list_frees_region = (list_state == LIST_FINISH) & list_failed;
+    wire list_frees_region = (list_state == LIST_FINISH) & (list_failed | list_offset_bad);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -366,7 +385,7 @@
 
     clock_gate u_gate_base (.clk(clk), .enable(base_load), .test_enable(scan_en), .gated_clk(base_clk));
 
-    // the entry's own offset bits are dropped here, which is where an offset check would sit
+    // the entry's own offset bits are dropped here, since the list fetch has checked them
     always @(posedge base_clk or negedge rst_n) begin
         if (!rst_n)
             work_base <= 52'd0;
diff -ruN a/tb/nfe_tb.sv b/tb/nfe_tb.sv
--- a/tb/nfe_tb.sv
+++ b/tb/nfe_tb.sv
@@ -2636,6 +2636,21 @@
     end
     wait_idle(60000);
 
+    // an offset in the first list entry, a later one, one in a chained list
+    // page and in the pointer to that page
+    for (int i = 0; i < 4; i++) begin
+      cmd = make_io(1 + i, i % 2 == 0 ? OP_WRITE : OP_READ, 47, pick_offset(), 'hFE0);
+      case (i)
+        0: model.set_list_offset(cmd, cmd.entry_address[0], 12'h200);
+        1: model.set_list_offset(cmd, cmd.entry_address[2], 12'h008);
+        2: model.set_list_offset(cmd, cmd.entry_address[cmd.entry_address.size() - 1], 12'hFFC);
+        default: model.set_list_offset(cmd, cmd.pointer_address[0], 12'h100);
+      endcase
+      submit(cmd);
+      submit(random_io(1 + (i + 1) % 4));
+    end
+    wait_idle(60000);
+
     // a failed part while the other part of the same slot is late
     cmd = make_io(2, OP_WRITE, 7, 'h104, 0);
     cmd.fault = FAULT_UR;
