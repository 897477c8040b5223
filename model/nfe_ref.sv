`timescale 1ns/1ps

package nfe_ref_pkg;

  // page kinds
  localparam int PG_SQ      = 1;
  localparam int PG_CQ      = 2;
  localparam int PG_LIST    = 3;
  localparam int PG_DATA    = 4;
  localparam int PG_RETIRED = 5;

  // opcodes
  localparam bit [7:0] OP_FLUSH    = 8'h00;
  localparam bit [7:0] OP_WRITE    = 8'h01;
  localparam bit [7:0] OP_READ     = 8'h02;
  localparam bit [7:0] OP_GET_LOG  = 8'h02;
  localparam bit [7:0] OP_DELETE_SQ = 8'h00;
  localparam bit [7:0] OP_CREATE_SQ = 8'h01;
  localparam bit [7:0] OP_DELETE_CQ = 8'h04;
  localparam bit [7:0] OP_CREATE_CQ = 8'h05;
  localparam bit [7:0] OP_IDENTIFY = 8'h06;
  localparam bit [7:0] OP_GET_FEAT = 8'h0A;
  localparam bit [7:0] OP_FW_DL    = 8'h11;
  localparam bit [7:0] OP_DSM      = 8'h09;

  // status fields, {SCT, SC}
  localparam bit [10:0] SC_OK       = 11'h000;
  localparam bit [10:0] SC_INVALID  = 11'h002;
  localparam bit [10:0] SC_TRANSFER = 11'h004;
  localparam bit [10:0] SC_MEDIA    = 11'h281;

  // injected host faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_UR   = 1;
  localparam int FAULT_CA   = 2;
  localparam int FAULT_EP   = 3;
  localparam int FAULT_DROP = 4;

  // clk_core cycles from the fall of bus master enable to the last memory request start
  localparam int BME_BOUND = 16;

  // stop with $fatal, because after $finish the caller runs on with bad state
  // until the end of the time step
  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    $fatal(1);
  endfunction

  function automatic bit [31:0] flash_pattern(longint lba, int word);
    bit [31:0] mix;
    mix = lba[31:0] * 32'h9E3779B1 ^ word * 32'h85EBCA6B ^ lba[63:32];
    return {mix[31:16], lba[7:0] ^ mix[15:8], word[7:0]};
  endfunction

  function automatic bit [31:0] firmware_pattern(bit [15:0] cid, int offset);
    return {cid, 16'h0} ^ (offset * 32'h01000193) ^ 32'h7F4A7C15;
  endfunction

  class nfe_cmd;
    int        serial;
    int        sqid;
    int        sq_slot;
    bit [7:0]  opcode;
    bit [15:0] cid;
    bit [31:0] nsid;
    bit [1:0]  psdt;
    longint    slba;
    int        nlb;
    bit [63:0] prp1;
    bit [63:0] prp2;
    bit [31:0] cdw10;
    bit [31:0] cdw11;
    int        bytes;
    bit        to_host;
    bit        hardware;
    bit [63:0] pages[$];
    bit [63:0] lists[$];
    bit [31:0] data[];
    bit        written[];
    int        written_count;
    bit        chunk_seen[int];
    bit [10:0] expect_status;
    bit        status_free;
    bit [31:0] expect_dw0;
    int        xfer_to_host[$];
    int        xfer_bytes[$];
    int        xfer_offset[$];
    bit [10:0] final_status;
    bit [31:0] final_dw0;
    bit        final_hold;
    int        fault;
    longint    fault_offset;
    int        fault_on_list;
    int        late_offset;
    int        late_cycles;
    int        chunk_error;
    bit [10:0] chunk_error_status;
    bit [10:0] chunk_status;
    int        done_after;
    bit        done;
    bit        dropped;
    int        be_id;

    function new();
      be_id = -1;
      fault_offset = -1;
      late_offset = -1;
      chunk_error = -1;
      fault_on_list = -1;
    endfunction

    function automatic bit [63:0] data_address(int offset);
      int first;
      int page_index;
      first = 4096 - prp1[11:0];
      if (offset < first)
        return prp1 + offset;
      page_index = 1 + (offset - first) / 4096;
      return pages[page_index] + (offset - first) % 4096;
    endfunction
  endclass

  class nfe_page;
    int        kind;
    int        queue;
    nfe_cmd    cmd;
    int        base_offset;
    bit [31:0] words[];
  endclass

  class nfe_queue;
    int        id;
    bit [63:0] sq_base;
    bit [63:0] cq_base;
    int        sq_size;
    int        cq_size;
    int        vector;
    bit        irq_enable;
    bit        enabled;
    int        sq_tail;
    int        sq_tail_rung;
    int        sq_head_seen;
    int        sq_head_free;
    int        cq_tail;
    bit        phase;
    int        cq_head_rung;
    int        cq_consumed;
    nfe_cmd    slot_cmd[int];
    int        outstanding;
    int        fetch_next;
    int        arrived_bytes[int];
  endclass

  class nfe_ref;
    nfe_page   page_map[longint];
    bit [31:0] flash[longint];
    bit        flash_unknown[longint];
    nfe_cmd    lba_owner[longint];
    nfe_cmd    lba_last[longint];
    nfe_cmd    active[$];
    nfe_cmd    by_cid[int];
    nfe_queue  queue[5];
    longint    next_low_page;
    longint    next_high_page;
    int        serial;
    bit [15:0] next_cid;
    longint    next_lba;
    int        cycle;
    int        entries_posted;
    bit [4:0]  irq_mask;
    bit        admin_irq_enable;
    int        vector_entries[8];
    int        vector_uncovered[8];
    int        vector_uncovered_cycle[8];
    bit        irq_active;
    int        irq_vector_active;
    bit        disabled;
    int        host_writes;
    bit        bme_low;
    int        bme_fall_cycle;
    bit        bme_bound_passed;
    bit        bme_one_behind;
    string     sq_head_early;

    function new();
      next_low_page = 64'h0000_0000_1000_0000 >> 12;
      next_high_page = 64'h0000_0002_0000_0000 >> 12;
      next_lba = 1000;
      admin_irq_enable = 1;
      for (int q = 0; q < 5; q++) begin
        queue[q] = new();
        queue[q].id = q;
      end
    endfunction

    // host memory

    function automatic bit [63:0] alloc_page(int kind, bit high);
      nfe_page page;
      bit [63:0] address;
      page = new();
      page.kind = kind;
      page.words = new[1024];
      if (high) begin
        address = next_high_page << 12;
        next_high_page++;
      end else begin
        address = next_low_page << 12;
        next_low_page++;
      end
      page_map[address >> 12] = page;
      return address;
    endfunction

    function automatic nfe_page page_of(bit [63:0] address);
      if (page_map.exists(address >> 12))
        return page_map[address >> 12];
      return null;
    endfunction

    function automatic bit [31:0] read_dword(bit [63:0] address);
      nfe_page page;
      page = page_of(address);
      if (page == null || page.words.size() == 0)
        return 32'h0;
      return page.words[address[11:2]];
    endfunction

    function automatic void write_dword(bit [63:0] address, bit [31:0] value);
      nfe_page page;
      page = page_of(address);
      if (page == null || page.words.size() == 0)
        fail($sformatf("host memory write to unowned address %h", address));
      page.words[address[11:2]] = value;
    endfunction

    function automatic void retire_page(bit [63:0] page_address);
      nfe_page page;
      page = page_of(page_address);
      if (page == null)
        return;
      page.kind = PG_RETIRED;
      page.cmd = null;
      page.words.delete();
    endfunction

    // flash

    function automatic bit [31:0] flash_word(longint lba, int word);
      longint key;
      key = lba * 128 + word;
      if (flash.exists(key))
        return flash[key];
      return flash_pattern(lba, word);
    endfunction

    function automatic longint alloc_lba(int blocks);
      longint lba;
      lba = next_lba;
      next_lba += blocks + 3;
      return lba;
    endfunction

    // queues

    function automatic void set_queue(int q, int sq_size, int cq_size, int vector, bit irq_enable, bit high);
      nfe_queue entry;
      entry = queue[q];
      if (entry.sq_base != 0) begin
        for (int p = 0; p < (entry.sq_size * 64 + 4095) / 4096; p++)
          retire_page(entry.sq_base + p * 4096);
        retire_page(entry.cq_base);
      end
      entry.sq_size = sq_size;
      entry.cq_size = cq_size;
      entry.vector = vector;
      entry.irq_enable = irq_enable;
      entry.sq_base = alloc_page(PG_SQ, high);
      page_map[entry.sq_base >> 12].queue = q;
      for (int p = 1; p < (sq_size * 64 + 4095) / 4096; p++) begin
        bit [63:0] extra;
        extra = alloc_page(PG_SQ, high);
        page_map[extra >> 12].queue = q;
        if (extra != entry.sq_base + p * 4096)
          fail("sq pages not contiguous");
      end
      entry.cq_base = alloc_page(PG_CQ, high);
      page_map[entry.cq_base >> 12].queue = q;
      restart_queue(q);
    endfunction

    function automatic void restart_queue(int q);
      nfe_queue entry;
      entry = queue[q];
      entry.sq_tail = 0;
      entry.sq_tail_rung = 0;
      entry.sq_head_seen = 0;
      entry.sq_head_free = 0;
      entry.cq_tail = 0;
      entry.phase = 1;
      entry.cq_head_rung = 0;
      entry.cq_consumed = 0;
      entry.outstanding = 0;
      entry.slot_cmd.delete();
      entry.fetch_next = 0;
      entry.arrived_bytes.delete();
      for (int d = 0; d < entry.cq_size * 4; d++)
        write_dword(entry.cq_base + 4 * d, 32'h0);
      entry.enabled = 1;
    endfunction

    // the host reuses an entry only once the block has reported it consumed and its
    // fetch data has arrived, so a head reported too early cannot make it lose commands
    function automatic void sq_free_entries(nfe_queue entry);
      while (entry.sq_head_free != entry.sq_head_seen && sq_entry_arrived(entry.id, entry.sq_head_free))
        entry.sq_head_free = (entry.sq_head_free + 1) % entry.sq_size;
    endfunction

    function automatic bit sq_has_room(int q);
      nfe_queue entry;
      entry = queue[q];
      if (!entry.enabled)
        return 0;
      sq_free_entries(entry);
      if ((entry.sq_tail + 1) % entry.sq_size == entry.sq_head_free)
        return 0;
      return (entry.outstanding < entry.cq_size - 1);
    endfunction

    // commands

    function automatic nfe_cmd new_cmd(int q, bit [7:0] opcode);
      nfe_cmd cmd;
      cmd = new();
      serial++;
      cmd.serial = serial;
      cmd.sqid = q;
      cmd.opcode = opcode;
      while (by_cid.exists(next_cid))
        next_cid++;
      cmd.cid = next_cid;
      next_cid++;
      cmd.nsid = 1;
      cmd.hardware = (q != 0) && (opcode == OP_READ || opcode == OP_WRITE || opcode == OP_FLUSH);
      return cmd;
    endfunction

    // prp entries and list pages
    function automatic void build_prps(nfe_cmd cmd, int first_offset, int list_offset, bit high);
      int first;
      int page_count;
      bit [63:0] page_address;
      nfe_page page;
      first = 4096 - first_offset;
      page_count = (cmd.bytes <= first) ? 1 : 1 + (cmd.bytes - first + 4095) / 4096;
      cmd.pages.delete();
      cmd.lists.delete();
      for (int p = 0; p < page_count; p++) begin
        page_address = alloc_page(PG_DATA, high ^ (p % 3 == 2));
        page = page_of(page_address);
        page.cmd = cmd;
        page.base_offset = (p == 0) ? -first_offset : first + (p - 1) * 4096;
        cmd.pages.push_back(page_address);
      end
      cmd.prp1 = cmd.pages[0] + first_offset;
      cmd.prp2 = 0;
      if (page_count == 2)
        cmd.prp2 = cmd.pages[1];
      else if (page_count > 2) begin
        bit [63:0] list_page;
        bit [63:0] entry_address;
        int remaining;
        int p;
        list_page = alloc_page(PG_LIST, high);
        page_of(list_page).cmd = cmd;
        cmd.lists.push_back(list_page);
        entry_address = list_page + list_offset;
        cmd.prp2 = entry_address;
        p = 1;
        while (p < page_count) begin
          remaining = page_count - p;
          if (entry_address[11:0] == 12'hFF8 && remaining > 1) begin
            list_page = alloc_page(PG_LIST, high);
            page_of(list_page).cmd = cmd;
            cmd.lists.push_back(list_page);
            write_dword(entry_address, list_page[31:0]);
            write_dword(entry_address + 4, list_page[63:32]);
            entry_address = list_page;
          end else begin
            write_dword(entry_address, cmd.pages[p][31:0]);
            write_dword(entry_address + 4, cmd.pages[p][63:32]);
            entry_address += 8;
            p++;
          end
        end
      end
    endfunction

    // host data, or the data predicted for the host
    function automatic void fill_data(nfe_cmd cmd);
      cmd.data = new[cmd.bytes / 4];
      cmd.written = new[cmd.bytes / 4];
      cmd.written_count = 0;
      for (int d = 0; d < cmd.bytes / 4; d++) begin
        if (cmd.hardware && cmd.opcode == OP_READ)
          cmd.data[d] = flash_word(cmd.slba + d / 128, d % 128);
        else if (cmd.to_host)
          cmd.data[d] = firmware_pattern(cmd.cid, d * 4);
        else
          cmd.data[d] = $urandom;
        if (!cmd.to_host)
          write_dword(cmd.data_address(d * 4), cmd.data[d]);
      end
    endfunction

    function automatic void claim_lbas(nfe_cmd cmd);
      for (int b = 0; b <= cmd.nlb; b++) begin
        lba_owner[cmd.slba + b] = cmd;
        lba_last[cmd.slba + b] = cmd;
      end
    endfunction

    function automatic void finish_lbas(nfe_cmd cmd);
      for (int b = 0; b <= cmd.nlb; b++)
        if (lba_owner.exists(cmd.slba + b) && lba_owner[cmd.slba + b] == cmd)
          lba_owner.delete(cmd.slba + b);
    endfunction

    function automatic bit lba_busy(longint lba, int nlb);
      for (int b = 0; b <= nlb; b++)
        if (lba_owner.exists(lba + b) || flash_unknown.exists(lba + b))
          return 1;
      return 0;
    endfunction

    function automatic void place_entry(nfe_cmd cmd);
      nfe_queue entry;
      bit [63:0] address;
      bit [31:0] dw[16];
      entry = queue[cmd.sqid];
      for (int d = 0; d < 16; d++)
        dw[d] = 0;
      dw[0] = {cmd.cid, cmd.psdt, 6'h0, cmd.opcode};
      dw[1] = cmd.nsid;
      dw[6] = cmd.prp1[31:0];
      dw[7] = cmd.prp1[63:32];
      dw[8] = cmd.prp2[31:0];
      dw[9] = cmd.prp2[63:32];
      if (cmd.hardware) begin
        dw[10] = cmd.slba[31:0];
        dw[11] = cmd.slba[63:32];
        dw[12] = cmd.nlb;
      end else begin
        dw[10] = cmd.cdw10;
        dw[11] = cmd.cdw11;
      end
      address = entry.sq_base + entry.sq_tail * 64;
      for (int d = 0; d < 16; d++)
        write_dword(address + d * 4, dw[d]);
      cmd.sq_slot = entry.sq_tail;
      entry.slot_cmd[entry.sq_tail] = cmd;
      entry.arrived_bytes[entry.sq_tail] = 0;
      entry.sq_tail = (entry.sq_tail + 1) % entry.sq_size;
      entry.outstanding++;
      by_cid[cmd.cid] = cmd;
      active.push_back(cmd);
    endfunction

    function automatic bit [31:0] entry_dword(nfe_cmd cmd, int d);
      return read_dword(queue[cmd.sqid].sq_base + cmd.sq_slot * 64 + d * 4);
    endfunction

    // submission fetches run in queue order, and only over entries that the host has rung
    function automatic string sq_fetch(int q, bit [63:0] address, int bytes);
      nfe_queue entry;
      int first;
      int count;
      int rung;
      entry = queue[q];
      first = (address - entry.sq_base) / 64;
      count = bytes / 64;
      if (address[5:0] != 0 || bytes % 64 != 0 || count < 1 || count > 4)
        return $sformatf("SQ %0d fetch MRd %h of %0d bytes is not 1 to 4 whole entries", q, address, bytes);
      if (first >= entry.sq_size || first + count > entry.sq_size)
        return $sformatf("SQ %0d fetch MRd of entries %0d to %0d runs past the queue end (%0d entries)", q, first,
                         first + count - 1, entry.sq_size);
      if (first != entry.fetch_next)
        return $sformatf("SQ %0d fetch MRd of entry %0d, expected entry %0d", q, first, entry.fetch_next);
      rung = (entry.sq_tail_rung - entry.fetch_next + entry.sq_size) % entry.sq_size;
      if (count > rung)
        return $sformatf("SQ %0d fetch MRd of entries %0d to %0d past the rung tail %0d", q, first, first + count - 1,
                         entry.sq_tail_rung);
      entry.fetch_next = (first + count) % entry.sq_size;
      return "";
    endfunction

    // bytes of submission entries delivered to the block in successful completions
    function automatic void sq_arrived(bit [63:0] address, int bytes);
      nfe_page page;
      nfe_queue entry;
      int slot;
      page = page_of(address);
      if (page == null || page.kind != PG_SQ)
        return;
      entry = queue[page.queue];
      for (int offset = 0; offset < bytes; offset += 4) begin
        slot = (address + offset - entry.sq_base) / 64;
        if (entry.arrived_bytes.exists(slot))
          entry.arrived_bytes[slot] += 4;
      end
    endfunction

    function automatic bit sq_entry_arrived(int q, int slot);
      return queue[q].arrived_bytes.exists(slot) && queue[q].arrived_bytes[slot] >= 64;
    endfunction

    // host side checks

    function automatic string check_read(bit [63:0] address, int bytes, output nfe_page page);
      page = page_of(address);
      if (page == null)
        return $sformatf("MRd to unowned host address %h", address);
      case (page.kind)
        PG_SQ, PG_LIST:
          return "";
        PG_DATA: begin
          int offset;
          offset = page.base_offset + address[11:0];
          if (page.cmd.to_host)
            return $sformatf("MRd from to-host buffer %h (cid %h)", address, page.cmd.cid);
          if (offset < 0 || offset + bytes > page.cmd.bytes)
            return $sformatf("MRd %h +%0d outside buffer of cid %h", address, bytes, page.cmd.cid);
          return "";
        end
        default:
          return $sformatf("MRd from %s page %h", page.kind == PG_RETIRED ? "retired" : "queue", address);
      endcase
    endfunction

    function automatic string host_write(bit [63:0] address, bit [31:0] value);
      nfe_page page;
      nfe_cmd cmd;
      int offset;
      page = page_of(address);
      if (page == null)
        return $sformatf("MWr to unowned host address %h", address);
      if (disabled)
        return $sformatf("MWr to %h after CSTS.RDY fell", address);
      if (page.kind != PG_DATA)
        return $sformatf("MWr data to page kind %0d at %h", page.kind, address);
      cmd = page.cmd;
      if (!cmd.to_host)
        return $sformatf("MWr into to-device buffer %h of cid %h", address, cmd.cid);
      offset = page.base_offset + address[11:0];
      if (offset < 0 || offset >= cmd.bytes)
        return $sformatf("MWr %h outside buffer of cid %h (offset %0d)", address, cmd.cid, offset);
      if (cmd.written[offset / 4])
        return $sformatf("MWr %h written twice (cid %h offset %0d)", address, cmd.cid, offset);
      if (value !== cmd.data[offset / 4])
        return $sformatf("MWr data at %h cid %h offset %0d is %h, expected %h", address, cmd.cid, offset,
                         value, cmd.data[offset / 4]);
      cmd.written[offset / 4] = 1;
      cmd.written_count++;
      host_writes++;
      write_dword(address, value);
      return "";
    endfunction

    // CQ entries

    function automatic string cq_entry(bit [63:0] address, bit [31:0] dw[4], output nfe_cmd cmd);
      nfe_page page;
      nfe_queue entry;
      nfe_queue sq;
      int slot;
      int head;
      bit [10:0] status;
      bit [10:0] expected;
      cmd = null;
      page = page_of(address);
      if (disabled)
        return $sformatf("CQ entry at %h after CSTS.RDY fell", address);
      if (page == null || page.kind != PG_CQ)
        return $sformatf("16-byte MWr to %h is not in a CQ", address);
      entry = queue[page.queue];
      slot = (address - entry.cq_base) / 16;
      if (address[3:0] != 0 || slot >= entry.cq_size)
        return $sformatf("CQ %0d entry at bad address %h", entry.id, address);
      if (slot != entry.cq_tail)
        return $sformatf("CQ %0d entry at slot %0d, expected %0d", entry.id, slot, entry.cq_tail);
      if ((entry.cq_tail + 1) % entry.cq_size == entry.cq_head_rung)
        return $sformatf("CQ %0d written while full (head %0d)", entry.id, entry.cq_head_rung);
      if (dw[3][16] != entry.phase)
        return $sformatf("CQ %0d slot %0d phase %0d", entry.id, slot, dw[3][16]);
      if (dw[2][31:16] != entry.id)
        return $sformatf("CQ %0d entry names SQ %0d", entry.id, dw[2][31:16]);
      if (!by_cid.exists(dw[3][15:0]))
        return $sformatf("CQ %0d entry for unknown cid %h", entry.id, dw[3][15:0]);
      cmd = by_cid[dw[3][15:0]];
      if (cmd.sqid != entry.id)
        return $sformatf("cid %h of SQ %0d completed on CQ %0d", cmd.cid, cmd.sqid, entry.id);
      status = {dw[3][27:25], dw[3][24:17]};
      expected = cmd.chunk_status != 0 ? cmd.chunk_status : cmd.expect_status;
      if (!cmd.status_free && status != expected)
        return $sformatf("cid %h status %h, expected %h (DW3 %h)", cmd.cid, status, expected, dw[3]);
      if (dw[1] != 0)
        return $sformatf("cid %h DW1 %h", cmd.cid, dw[1]);
      if (!cmd.status_free && dw[0] != cmd.expect_dw0)
        return $sformatf("cid %h DW0 %h, expected %h", cmd.cid, dw[0], cmd.expect_dw0);
      if (cmd.to_host && status == SC_OK && cmd.written_count != cmd.bytes / 4)
        return $sformatf("cid %h entry before its data (%0d of %0d dwords)", cmd.cid, cmd.written_count,
                         cmd.bytes / 4);

      // sq head moves forward from the last one reported and never passes the rung tail.
      // the host may reuse a fetched slot, so the command's own slot can lie a lap behind
      sq = queue[cmd.sqid];
      head = dw[2][15:0];
      if (head >= sq.sq_size)
        return $sformatf("cid %h SQ head %0d", cmd.cid, head);
      if ((head - sq.sq_head_seen + sq.sq_size) % sq.sq_size >
          (sq.sq_tail_rung - sq.sq_head_seen + sq.sq_size) % sq.sq_size)
        return $sformatf("cid %h SQ head %0d outside [%0d, %0d]", cmd.cid, head, sq.sq_head_seen, sq.sq_tail_rung);

      // reported apart in sq_head_early, so that a run goes on and its other checks still count
      for (int slot = sq.sq_head_seen; slot != head; slot = (slot + 1) % sq.sq_size)
        if (!sq_entry_arrived(sq.id, slot) && sq_head_early == "") begin
          sq_head_early = $sformatf("cid %h reports SQ %0d head %0d, past entry %0d whose fetch data has not arrived",
                                    cmd.cid, sq.id, head, slot);
        end
      sq.sq_head_seen = head;
      sq_free_entries(sq);

      entry.cq_tail = (entry.cq_tail + 1) % entry.cq_size;
      if (entry.cq_tail == 0)
        entry.phase = !entry.phase;
      entry.cq_consumed++;
      finish_cmd(cmd);
      entries_posted++;
      if (entry.irq_enable && (entry.id != 0 || admin_irq_enable)) begin
        vector_entries[entry.vector]++;
        if (!(irq_active && irq_vector_active == entry.vector) && !vector_uncovered[entry.vector]) begin
          vector_uncovered[entry.vector] = 1;
          vector_uncovered_cycle[entry.vector] = cycle;
        end
      end
      return "";
    endfunction

    function automatic void finish_cmd(nfe_cmd cmd);
      cmd.done = 1;
      by_cid.delete(cmd.cid);
      foreach (active[i])
        if (active[i] == cmd) begin
          active.delete(i);
          break;
        end
      queue[cmd.sqid].outstanding--;
      queue[cmd.sqid].slot_cmd.delete(cmd.sq_slot);
      foreach (cmd.pages[p])
        retire_page(cmd.pages[p]);
      foreach (cmd.lists[p])
        retire_page(cmd.lists[p]);
      if (cmd.hardware)
        finish_lbas(cmd);
    endfunction

    // blocks of dropped writes are no longer predicted
    function automatic void drop_all();
      nfe_cmd cmd;
      while (active.size() > 0) begin
        cmd = active[0];
        if (cmd.hardware && cmd.opcode == OP_WRITE)
          for (int b = 0; b <= cmd.nlb; b++)
            flash_unknown[cmd.slba + b] = 1;
        finish_cmd(cmd);
        cmd.dropped = 1;
      end
      by_cid.delete();
      for (int v = 0; v < 8; v++) begin
        vector_uncovered[v] = 0;
        vector_entries[v] = 0;
      end
    endfunction

    // interrupts

    function automatic string irq_raised(int vector);
      if (vector < 5 && irq_mask[vector])
        return $sformatf("interrupt on masked vector %0d", vector);
      if (vector_entries[vector] == 0)
        return $sformatf("interrupt on vector %0d with no CQ entry before it", vector);
      vector_entries[vector] = 0;
      vector_uncovered[vector] = 0;
      irq_active = 1;
      irq_vector_active = vector;
      return "";
    endfunction

    function automatic void irq_acked();
      irq_active = 0;
    endfunction

    function automatic string irq_overdue(int limit);
      for (int v = 0; v < 8; v++)
        if (vector_uncovered[v] && (v >= 5 || !irq_mask[v]) && cycle - vector_uncovered_cycle[v] > limit)
          return $sformatf("CQ entry on vector %0d at cycle %0d got no interrupt", v, vector_uncovered_cycle[v]);
      return "";
    endfunction

    // bus master enable

    // sampled every clk_core cycle after tlp_start; on_port is valid (or a TLP open) on pcie_tx
    // in that cycle
    function automatic void bme_sample(int now, bit enable, bit on_port);
      if (enable) begin
        bme_low = 0;
        return;
      end
      if (!bme_low) begin
        bme_low = 1;
        bme_fall_cycle = now;
        bme_bound_passed = 0;
        bme_one_behind = 0;
      end else if (!bme_bound_passed && now - bme_fall_cycle >= BME_BOUND) begin
        bme_bound_passed = 1;
        bme_one_behind = on_port;
      end
    endfunction

    // a TLP whose first beat is offered on pcie_tx in this cycle; the first one after the
    // bound may be the TLP already started behind the one on the port
    function automatic string tlp_start(int now, bit [31:0] dw0);
      if (!bme_low || !bme_bound_passed)
        return "";
      if (bme_one_behind) begin
        bme_one_behind = 0;
        return "";
      end
      if (dw0[28:24] != 5'b00000)
        return "";
      return $sformatf("memory request started with bus master enable low (DW0 %h, %0d cycles after it fell)", dw0,
                       now - bme_fall_cycle);
    endfunction

    // completions of BAR0 reads

    function automatic int lowest_enable(bit [3:0] enables);
      for (int b = 0; b < 4; b++)
        if (enables[b])
          return b;
      return 0;
    endfunction

    function automatic int highest_enable(bit [3:0] enables);
      for (int b = 3; b >= 0; b--)
        if (enables[b])
          return b;
      return 0;
    endfunction

    // byte count of a memory read completion from Length and the byte enables; a Length 1
    // read with no byte enabled still counts one byte
    function automatic int read_byte_count(int length, bit [3:0] first_enables, bit [3:0] last_enables);
      if (length == 1) begin
        if (first_enables == 0)
          return 1;
        return highest_enable(first_enables) - lowest_enable(first_enables) + 1;
      end
      return 4 * length - lowest_enable(first_enables) - (3 - highest_enable(last_enables));
    endfunction

    // lower address is the address of the first enabled byte
    function automatic bit [6:0] read_lower_address(bit [6:0] address, bit [3:0] first_enables);
      return {address[6:2], 2'(lowest_enable(first_enables))};
    endfunction

    // back end checks

    function automatic string be_chunk(bit [2:0] op, bit [127:0] data, output nfe_cmd cmd);
      longint lba;
      lba = data[63:0];
      cmd = null;
      if (!lba_owner.exists(lba)) begin
        if (lba_last.exists(lba))
          return $sformatf("%s chunk for LBA %0d of cid %h (opcode %h, PSDT %0d, NLB %0d, %s)", op == 0 ? "READ" : "WRITE",
                           lba, lba_last[lba].cid, lba_last[lba].opcode, lba_last[lba].psdt, lba_last[lba].nlb,
                           lba_last[lba].done ? "completed" : "moves no data");
        return $sformatf("%s chunk for LBA %0d that no command owns", op == 0 ? "READ" : "WRITE", lba);
      end
      cmd = lba_owner[lba];
      if (data[95:64] != cmd.nsid || data[127:96] != 0)
        return $sformatf("chunk LBA %0d NSID field %h", lba, data[127:64]);
      if ((op == 0) != (cmd.opcode == OP_READ))
        return $sformatf("op %0d for LBA %0d of opcode %h", op, lba, cmd.opcode);
      if (cmd.chunk_seen.exists(lba - cmd.slba))
        return $sformatf("chunk LBA %0d issued twice", lba);
      cmd.chunk_seen[lba - cmd.slba] = 1;
      return "";
    endfunction

    function automatic string be_write_data(nfe_cmd cmd, longint lba, bit [31:0] words[128]);
      int base;
      base = (lba - cmd.slba) * 128;
      for (int w = 0; w < 128; w++)
        if (words[w] !== cmd.data[base + w])
          return $sformatf("be_wr LBA %0d word %0d is %h, expected %h", lba, w, words[w], cmd.data[base + w]);
      for (int w = 0; w < 128; w++)
        flash[lba * 128 + w] = words[w];
      flash_unknown.delete(lba);
      return "";
    endfunction

    // a non-zero DONE status outranks any error of the block, and the first one
    // accepted on be_sts counts
    function automatic void chunk_done(nfe_cmd cmd, bit [10:0] status);
      if (cmd.hardware && status != 0 && cmd.chunk_status == 0)
        cmd.chunk_status = status;
    endfunction

    function automatic nfe_cmd firmware_lookup(bit [31:0] dw[16]);
      if (!by_cid.exists(dw[0][31:16]))
        return null;
      return by_cid[dw[0][31:16]];
    endfunction

  endclass

endpackage
