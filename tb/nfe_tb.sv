`timescale 1ns/1ps

module nfe_tb;
  import nfe_ref_pkg::*;

  localparam bit [15:0] HOST_ID = 16'h0000;
  localparam bit [15:0] DEVICE_ID = 16'h0310;
  localparam bit [31:0] BAR0 = 32'hF000_0000;
  localparam bit [7:0] NODE = 8'h4E;
  localparam int NUM_TAGS = 16;

  // clocks
  logic clk_core = 0;
  logic clk_sd = 0;
  logic clk_ring = 0;
  real core_half = 3.75;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    #0.7;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #5.0 clk_sd = ~clk_sd;
  end

  initial begin
    #11.1;
    forever #20.0 clk_ring = ~clk_ring;
  end

  // design inputs
  logic rst_core_n = 1;
  logic rst_sd_n = 1;
  logic rst_ring_n = 1;
  logic mode_nvme = 1;
  logic pcie_rx_valid = 0;
  logic pcie_rx_sop = 0;
  logic pcie_rx_eop = 0;
  logic [3:0] pcie_rx_keep = 0;
  logic [127:0] pcie_rx_data = 0;
  logic pcie_tx_ready = 0;
  logic [15:0] pcie_cfg_requester_id = DEVICE_ID;
  logic [2:0] pcie_cfg_max_payload = 1;
  logic [2:0] pcie_cfg_max_read_request = 2;
  logic pcie_cfg_bus_master_enable = 1;
  logic pcie_irq_ack = 0;
  logic be_cmd_ready = 0;
  logic be_sts_valid = 0;
  logic [1:0] be_sts_op = 0;
  logic [6:0] be_sts_id = 0;
  logic [4:0] be_sts_slot = 0;
  logic [63:0] be_sts_data = 0;
  logic be_credit_valid = 0;
  logic be_wr_ready = 0;
  logic be_rd_valid = 0;
  logic [4:0] be_rd_slot = 0;
  logic be_rd_last = 0;
  logic [127:0] be_rd_data = 0;
  logic sd_cmd_valid = 0;
  logic sd_cmd_write = 0;
  logic [31:0] sd_cmd_addr = 0;
  logic [7:0] sd_cmd_count = 0;
  logic sd_resp_ready = 0;
  logic sd_wdata_valid = 0;
  logic [31:0] sd_wdata_data = 0;
  logic sd_rdata_ready = 0;
  logic ring_in_frame = 0;
  logic [7:0] ring_in_data = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [9:0] scan_in = 0;

  // design outputs
  wire pcie_rx_ready;
  wire pcie_tx_valid;
  wire pcie_tx_sop;
  wire pcie_tx_eop;
  wire [3:0] pcie_tx_keep;
  wire [127:0] pcie_tx_data;
  wire pcie_irq_req;
  wire [2:0] pcie_irq_vector;
  wire be_cmd_valid;
  wire [2:0] be_cmd_op;
  wire [6:0] be_cmd_id;
  wire [4:0] be_cmd_slot;
  wire be_cmd_last;
  wire [127:0] be_cmd_data;
  wire be_sts_ready;
  wire be_wr_valid;
  wire [4:0] be_wr_slot;
  wire be_wr_last;
  wire [127:0] be_wr_data;
  wire be_rd_ready;
  wire sd_cmd_ready;
  wire sd_resp_valid;
  wire [7:0] sd_resp_status;
  wire sd_wdata_ready;
  wire sd_rdata_valid;
  wire [31:0] sd_rdata_data;
  wire ring_out_frame;
  wire [7:0] ring_out_data;
  wire [9:0] scan_out;

  nfe dut (.*);

  nfe_ref model;
  string test_name = "workload";
  int cycle;
  bit nvme_latched = 1;

  // run settings
  int host_latency_min = 40;
  int host_latency_max = 200;
  int split_mode = 0;
  bit interleave = 1;
  bit tx_drops = 0;
  bit tx_stall = 0;
  bit rx_gaps = 0;
  bit be_drops = 0;
  bit be_gaps = 0;
  int be_end_hold_min = 0;
  int be_end_hold_max = 0;
  bit sd_drops = 0;
  bit sd_gaps = 0;
  int be_latency_min = 4;
  int be_latency_max = 60;
  int be_done_delay_max = 4;
  int be_capacity = 32;
  int irq_ack_delay = 20;
  int cq_doorbell_rate = 2;
  int cq_doorbell_batch = 1;
  int sq_doorbell_batch = 1;
  int host_queue_depth = 0;
  int completion_lead_tenths = 0;
  int errors_expected = 0;
  int timeouts_expected = 0;
  int fetch_fault[5];
  bit drop_data_reads;
  bit [15:0] drop_tags;
  bit cc_disabling = 0;
  int fetch_latency_min = 0;
  int fetch_latency_max = 0;

  // rules reported one by one in runs that go on after a miss
  int misses;
  // cycles with valid low inside a unit whose ready was high, each stream
  // reported once and counted, so that a run goes on with its other checks
  int tx_gap_count;
  int be_wr_gap_count;
  int be_end_bank = -1;
  int be_end_place;

  function automatic void miss(string message);
    $display("BENCH FAIL %s", message);
    misses++;
  endfunction
  string stray_status;

  always @(posedge clk_core) begin
    cycle++;
    if (model != null)
      model.cycle = cycle;
  end

  // received TLP queue of the host

  class tlp_item;
    bit [31:0] dw[$];
    int        data_bytes;
    int        doorbell_queue = -1;
    int        doorbell_value;
    bit [63:0] cpl_address;
    int        cpl_bytes;
    int        first_cycle = -1;
    int        last_cycle = -1;
  endclass

  tlp_item rx_queue[$];
  tlp_item rx_item;
  int rx_pos;
  int rx_data_bytes;
  int rx_page_cycle[$];
  int cpl_end_cycle;
  bit cq_doorbell_busy[5];
  int rx_choices;
  int rx_completions_ahead;

  function automatic bit is_completion(tlp_item item);
    return item.dw[0][28:24] == 5'b01010;
  endfunction

  function automatic int rx_completions();
    int count;
    count = 0;
    foreach (rx_queue[i])
      if (is_completion(rx_queue[i]))
        count++;
    return count;
  endfunction

  task automatic rx_finished(tlp_item item);
    item.last_cycle = cycle;
    if (item.dw[0][28:24] == 5'b01010)
      cpl_end_cycle = cycle;
    if (item.cpl_bytes > 0)
      model.sq_arrived(item.cpl_address, item.cpl_bytes);
    if (item.data_bytes > 0) begin
      if ((rx_data_bytes + item.data_bytes) / 4096 != rx_data_bytes / 4096)
        rx_page_cycle.push_back(cycle);
      rx_data_bytes += item.data_bytes;
    end
    if (item.doorbell_queue >= 0) begin
      model.queue[item.doorbell_queue].cq_head_rung = item.doorbell_value;
      cq_doorbell_busy[item.doorbell_queue] = 0;
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pcie_rx_valid <= 0;
      rx_item = null;
      rx_queue.delete();
      for (int q = 0; q < 5; q++)
        cq_doorbell_busy[q] = 0;
    end else begin
      if (pcie_rx_valid && pcie_rx_ready) begin
        if (rx_pos == 0)
          rx_item.first_cycle = cycle;
        rx_pos += 4;
        if (rx_pos >= rx_item.dw.size()) begin
          rx_finished(rx_item);
          rx_item = null;
        end
      end
      if (!pcie_rx_valid || pcie_rx_ready) begin
        bit idle;
        // compared apart, because Verilator 5.046 folds (handle == null && x) to true
        idle = rx_item == null;
        if (idle && rx_queue.size() > 0 && !(rx_gaps && $urandom_range(3) == 0)) begin
          int pick;
          pick = 0;
          if (completion_lead_tenths > 0 && !is_completion(rx_queue[0]) && rx_completions() > 0) begin
            rx_choices++;
            if ($urandom_range(9) < completion_lead_tenths) begin
              while (!is_completion(rx_queue[pick]))
                pick++;
              rx_completions_ahead++;
            end
          end
          rx_item = rx_queue[pick];
          rx_queue.delete(pick);
          rx_pos = 0;
        end
        if (rx_item != null) begin
          bit [127:0] beat;
          bit [3:0] keep;
          beat = {$urandom, $urandom, $urandom, $urandom};
          keep = 0;
          for (int d = 0; d < 4; d++)
            if (rx_pos + d < rx_item.dw.size()) begin
              beat[32 * d +: 32] = rx_item.dw[rx_pos + d];
              keep[d] = 1;
            end
          pcie_rx_valid <= 1;
          pcie_rx_sop <= (rx_pos == 0);
          pcie_rx_eop <= (rx_pos + 4 >= rx_item.dw.size());
          pcie_rx_keep <= keep;
          pcie_rx_data <= beat;
        end else
          pcie_rx_valid <= 0;
      end
    end
  end

  // BAR0 accesses of the host

  bit bar_busy[4];
  bit bar_done[4];
  int bar_offset[4];
  int bar_length[4];
  bit [3:0] bar_first_enables[4];
  bit [3:0] bar_last_enables[4];
  bit [31:0] bar_data[4][2];

  function automatic void push_tlp(bit [31:0] dw0, bit [31:0] dw1, bit [31:0] dw2, bit [31:0] payload[$]);
    tlp_item item;
    item = new();
    item.dw.push_back(dw0);
    item.dw.push_back(dw1);
    item.dw.push_back(dw2);
    foreach (payload[i])
      item.dw.push_back(payload[i]);
    rx_queue.push_back(item);
  endfunction

  function automatic void reg_write(int offset, bit [31:0] value);
    bit [31:0] payload[$];
    payload.push_back(value);
    push_tlp(32'h4000_0001, {HOST_ID, 8'h00, 8'h0F}, BAR0 + offset, payload);
  endfunction

  function automatic void reg_write64(int offset, bit [63:0] value);
    bit [31:0] payload[$];
    payload.push_back(value[31:0]);
    payload.push_back(value[63:32]);
    push_tlp(32'h4000_0002, {HOST_ID, 8'h00, 8'hFF}, BAR0 + offset, payload);
  endfunction

  task automatic reg_read2(int offset, int length, output bit [31:0] value, output bit [31:0] value_hi);
    bit [31:0] none[$];
    int tag;
    int waited;
    tag = -1;
    while (tag < 0) begin
      for (int t = 0; t < 4; t++)
        if (!bar_busy[t] && tag < 0)
          tag = t;
      if (tag < 0)
        @(posedge clk_core);
    end
    bar_busy[tag] = 1;
    bar_done[tag] = 0;
    bar_offset[tag] = offset;
    bar_length[tag] = length;
    bar_first_enables[tag] = 4'hF;
    bar_last_enables[tag] = length == 1 ? 4'h0 : 4'hF;
    push_tlp({22'h0, length[9:0]}, {HOST_ID, tag[7:0], length == 1 ? 8'h0F : 8'hFF}, BAR0 + offset, none);
    waited = 0;
    while (!bar_done[tag]) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail($sformatf("no completion for BAR0 read of %h", offset));
    end
    value = bar_data[tag][0];
    value_hi = bar_data[tag][1];
    bar_busy[tag] = 0;
  endtask

  task automatic reg_read(int offset, output bit [31:0] value);
    bit [31:0] unused;
    reg_read2(offset, 1, value, unused);
  endtask

  // BAR0 accesses in other forms: 4DW headers, byte enables, reads that do not wait

  localparam bit [31:0] BAR0_HIGH = 32'h0000_0004;
  int bar_done_others[4];
  bit cpld_unasked_ok;
  int cpld_unasked;
  bit cpld_fields_miss;

  function automatic void bar_post(int tag, int offset, int length, bit long_header, bit [3:0] first_enables = 4'hF,
                                   bit [3:0] last_enables = 4'hF);
    bit [31:0] address[$];
    bit [7:0] enables;
    enables = {length == 1 ? 4'h0 : last_enables, first_enables};
    if (tag < 4) begin
      bar_busy[tag] = 1;
      bar_done[tag] = 0;
      bar_offset[tag] = offset;
      bar_length[tag] = length;
      bar_first_enables[tag] = enables[3:0];
      bar_last_enables[tag] = enables[7:4];
    end
    if (long_header) begin
      address.push_back(BAR0 + offset);
      push_tlp({3'b001, 19'h0, length[9:0]}, {HOST_ID, tag[7:0], enables}, BAR0_HIGH, address);
    end else
      push_tlp({3'b000, 19'h0, length[9:0]}, {HOST_ID, tag[7:0], enables}, BAR0 + offset, address);
  endfunction

  task automatic bar_wait(int tag, output bit [31:0] value, output bit [31:0] value_hi);
    int waited;
    waited = 0;
    while (!bar_done[tag]) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail($sformatf("no completion for BAR0 read of %h with tag %0d", bar_offset[tag], tag));
    end
    value = bar_data[tag][0];
    value_hi = bar_data[tag][1];
    bar_busy[tag] = 0;
  endtask

  task automatic bar_expect(int tag, bit [31:0] expected, bit [31:0] expected_hi = 0);
    bit [31:0] value;
    bit [31:0] value_hi;
    int offset;
    int length;
    offset = bar_offset[tag];
    length = bar_length[tag];
    bar_wait(tag, value, value_hi);
    if (value != expected || (length == 2 && value_hi != expected_hi))
      fail($sformatf("BAR0 read of %h (length %0d) returned %h_%h, expected %h_%h", offset, length, value_hi, value,
                     expected_hi, expected));
  endtask

  function automatic void bar_write(int offset, bit [31:0] payload[$], bit [3:0] first_enables, bit [3:0] last_enables,
                                    bit long_header);
    bit [31:0] dw[$];
    bit [9:0] length;
    length = payload.size();
    if (long_header) begin
      dw.push_back(BAR0 + offset);
      foreach (payload[i])
        dw.push_back(payload[i]);
      push_tlp({3'b011, 19'h0, length}, {HOST_ID, 8'h00, last_enables, first_enables}, BAR0_HIGH, dw);
    end else
      push_tlp({3'b010, 19'h0, length}, {HOST_ID, 8'h00, last_enables, first_enables}, BAR0 + offset, payload);
  endfunction

  // transmitted TLPs

  bit [31:0] tx_dw[$];
  int tx_other_count;
  bit tx_in_tlp;
  bit tx_hold;
  bit [133:0] tx_held;
  int tx_data_bytes;
  int tx_page_cycle[$];
  int tx_mwr_count;
  int read_sent_cycle;
  int rdy_low_cycle;
  int data_read_count;
  int sq_head_early_count;
  bit bme_miss;
  bit bme_shown;
  int bme_missed_fall = -1;
  int bme_late_windows;

  class host_req;
    bit [63:0] address;
    int        bytes;
    int        tag;
    int        issued;
    int        due;
    int        sent;
    int        fault;
    int        fault_after;
    bit        poisoned;
    bit        data;
    bit        stale;
  endclass

  host_req host_pending[$];
  bit host_tag_busy[256];
  bit host_tag_dropped[256];

  function automatic int mps_bytes();
    return pcie_cfg_max_payload == 0 ? 128 : pcie_cfg_max_payload == 1 ? 256 : 512;
  endfunction

  function automatic int mrrs_bytes();
    return pcie_cfg_max_read_request == 0 ? 128 : pcie_cfg_max_read_request == 1 ? 256 : 512;
  endfunction

  function automatic void host_mrd(bit [63:0] address, int bytes, int tag);
    nfe_page page;
    host_req request;
    string message;
    int offset;
    message = model.check_read(address, bytes, page);
    if (message != "")
      fail(message);
    if (host_tag_busy[tag])
      fail($sformatf("MRd reuses tag %0d %s", tag, host_tag_dropped[tag] ? "after its timeout" : "still outstanding"));
    request = new();
    request.address = address;
    request.bytes = bytes;
    request.tag = tag;
    request.issued = cycle;
    request.due = cycle + $urandom_range(host_latency_max, host_latency_min);
    case (page.kind)
      PG_SQ: begin
        message = model.sq_fetch(page.queue, address, bytes);
        if (message != "")
          fail(message);
        if (fetch_latency_max > 0)
          request.due = cycle + $urandom_range(fetch_latency_max, fetch_latency_min);
        if (fetch_fault[page.queue] != FAULT_NONE) begin
          request.fault = fetch_fault[page.queue];
          fetch_fault[page.queue] = FAULT_NONE;
        end
      end
      PG_LIST: begin
        if (page.cmd.fault_on_list > 0) begin
          request.fault = page.cmd.fault_on_list;
          page.cmd.fault_on_list = -1;
        end
      end
      PG_DATA: begin
        nfe_cmd cmd;
        cmd = page.cmd;
        request.data = 1;
        data_read_count++;
        if (drop_data_reads || drop_tags[tag]) begin
          request.fault = FAULT_DROP;
          if (drop_tags[tag]) begin
            drop_tags[tag] = 0;
            if (cmd.expect_status == SC_OK)
              cmd.expect_status = SC_TRANSFER;
          end
        end
        offset = page.base_offset + address[11:0];
        if (cmd.fault != FAULT_NONE && cmd.fault_offset >= offset && cmd.fault_offset < offset + bytes) begin
          request.fault = cmd.fault;
          request.fault_after = ((cmd.fault_offset - offset) / 64) * 64;
          cmd.fault = FAULT_NONE;
        end
        if (cmd.late_offset >= offset && cmd.late_offset < offset + bytes) begin
          request.due += cmd.late_cycles;
          cmd.late_offset = -1;
        end
      end
      default: ;
    endcase
    if (request.fault == FAULT_DROP)
      timeouts_expected++;
    else if (request.fault != FAULT_NONE)
      errors_expected++;
    host_tag_busy[tag] = 1;
    host_tag_dropped[tag] = 0;
    host_pending.push_back(request);
  endfunction

  function automatic void host_mwr(bit [63:0] address, bit [31:0] payload[$]);
    string message;
    if (payload.size() == 4 && model.page_of(address) != null && model.page_of(address).kind == PG_CQ) begin
      bit [31:0] entry[4];
      nfe_cmd cmd;
      for (int i = 0; i < 4; i++)
        entry[i] = payload[i];
      message = model.cq_entry(address, entry, cmd);
      if (message != "")
        fail(message);
      if (model.sq_head_early != "") begin
        if (sq_head_early_count == 0)
          miss(model.sq_head_early);
        sq_head_early_count++;
        model.sq_head_early = "";
      end
      return;
    end
    foreach (payload[i]) begin
      message = model.host_write(address + 4 * i, payload[i]);
      if (message != "")
        fail(message);
    end
    if ((tx_data_bytes + 4 * payload.size()) / 4096 != tx_data_bytes / 4096)
      tx_page_cycle.push_back(cycle);
    tx_data_bytes += 4 * payload.size();
  endfunction

  function automatic void host_cpld(bit [31:0] dw[$]);
    int tag;
    int length;
    int byte_count;
    bit [6:0] lower_address;
    string message;
    length = dw[0][9:0];
    tag = dw[2][15:8];
    if (tag > 3 || !bar_busy[tag] || bar_done[tag]) begin
      if (cpld_unasked_ok) begin
        cpld_unasked++;
        return;
      end
      fail($sformatf("CplD with tag %0d that the host did not ask for", tag));
    end
    if (dw[1][31:16] != pcie_cfg_requester_id || dw[1][15:13] != 0 || dw[1][12] != 0)
      fail($sformatf("CplD DW1 %h for BAR0 read of %h", dw[1], bar_offset[tag]));
    if (dw[2][31:16] != HOST_ID || dw[2][7] != 0)
      fail($sformatf("CplD DW2 %h for BAR0 read of %h", dw[2], bar_offset[tag]));

    // byte count and lower address follow the byte enables of the read
    byte_count = model.read_byte_count(bar_length[tag], bar_first_enables[tag], bar_last_enables[tag]);
    lower_address = model.read_lower_address(bar_offset[tag][6:0], bar_first_enables[tag]);
    message = "";
    if (dw[1][11:0] != byte_count || dw[2][6:0] != lower_address)
      message = {$sformatf("CplD byte count %0d and lower address %h for BAR0 read of %h (Length %0d, ", dw[1][11:0],
                           dw[2][6:0], bar_offset[tag], bar_length[tag]),
                 $sformatf("last and first byte enables %b %b), expected %0d and %h", bar_last_enables[tag],
                           bar_first_enables[tag], byte_count, lower_address)};
    if (message != "") begin
      if (cpld_fields_miss)
        miss(message);
      else
        fail(message);
    end
    if (length != bar_length[tag] || dw.size() != 3 + length)
      fail($sformatf("CplD length %0d for BAR0 read of %h", length, bar_offset[tag]));
    bar_data[tag][0] = dw[3];
    bar_data[tag][1] = length == 2 ? dw[4] : 0;
    bar_done[tag] = 1;
    bar_done_others[tag] = tx_other_count;
    if (bar_offset[tag] == 'h1C && cc_disabling && !dw[3][0] && !model.disabled) begin
      model.disabled = 1;
      rdy_low_cycle = cycle;
    end
  endfunction

  function automatic void tx_tlp(bit [31:0] dw[$]);
    bit [2:0] fmt;
    bit [4:0] kind;
    int length;
    int header;
    bit [63:0] address;
    bit [31:0] payload[$];
    fmt = dw[0][31:29];
    kind = dw[0][28:24];
    length = dw[0][9:0] == 0 ? 1024 : dw[0][9:0];
    if (kind == 5'b01010 && fmt == 3'b010) begin
      host_cpld(dw);
      return;
    end
    tx_other_count++;
    if (kind != 0 || fmt > 3)
      fail($sformatf("TLP with DW0 %h on pcie_tx", dw[0]));
    header = fmt[0] ? 4 : 3;
    address = fmt[0] ? {dw[2], dw[3][31:2], 2'b00} : {32'h0, dw[2][31:2], 2'b00};
    if (fmt[0] && address[63:32] == 0)
      fail($sformatf("4DW header for address %h", address));
    if (dw[1][31:16] != pcie_cfg_requester_id)
      fail($sformatf("requester ID %h", dw[1][31:16]));
    if (dw[1][7:0] != (length == 1 ? 8'h0F : 8'hFF))
      fail($sformatf("byte enables %h for length %0d", dw[1][7:0], length));
    if (address[11:0] + 4 * length > 4096)
      fail($sformatf("request %h of %0d dwords crosses 4 KB", address, length));
    if (dw[0][23:10] != 0)
      fail($sformatf("DW0 %h has attribute bits set", dw[0]));
    if (!fmt[1]) begin
      if (dw.size() != header)
        fail($sformatf("MRd of %0d dwords", dw.size()));
      if (4 * length > mrrs_bytes())
        fail($sformatf("MRd of %0d bytes above max read request", 4 * length));
      if (model.disabled)
        fail($sformatf("MRd with tag %0d to %h sent at cycle %0d, after CSTS.RDY was seen at 0 at cycle %0d",
                       dw[1][15:8], address, cycle, rdy_low_cycle));
      read_sent_cycle = cycle;
      host_mrd(address, 4 * length, dw[1][15:8]);
    end else begin
      if (dw.size() != header + length)
        fail($sformatf("MWr length %0d with %0d dwords", length, dw.size() - header));
      if (4 * length > mps_bytes())
        fail($sformatf("MWr of %0d bytes above max payload", 4 * length));
      for (int i = header; i < dw.size(); i++)
        payload.push_back(dw[i]);
      tx_mwr_count++;
      host_mwr(address, payload);
    end
  endfunction

  // a gap is seen at the falling edge, so that the bench reports it before
  // the RTL's own assertion on pcie_tx stops the simulation at the rising one
  always @(negedge clk_core) begin
    if (rst_core_n && tx_in_tlp && !pcie_tx_valid) begin
      if (tx_gap_count == 0)
        miss($sformatf("pcie_tx_valid low inside a TLP at cycle %0d after %0d dwords (DW0 %h), pcie_tx_ready %b%s", cycle,
                       tx_dw.size(), tx_dw[0], pcie_tx_ready, be_end_bank < 0 ? "" :
                       $sformatf(", while be_wr was held %0d beats before the end of a slot transfer ending in bank %0d",
                                 be_end_place, be_end_bank)));
      tx_gap_count++;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (pcie_tx_valid || pcie_rx_ready || be_sts_ready || be_rd_ready || be_cmd_valid || be_wr_valid || pcie_irq_req)
        fail($sformatf("core port active during rst_core_n (valid tx %b cmd %b wr %b, ready rx %b sts %b rd %b, irq %b)",
                       pcie_tx_valid, be_cmd_valid, be_wr_valid, pcie_rx_ready, be_sts_ready, be_rd_ready, pcie_irq_req));
      tx_dw.delete();
      tx_in_tlp = 0;
      tx_hold = 0;
      pcie_tx_ready <= 0;
      host_pending.delete();
      for (int t = 0; t < 256; t++) begin
        host_tag_busy[t] = 0;
        host_tag_dropped[t] = 0;
      end
      for (int t = 0; t < 4; t++)
        bar_busy[t] = 0;
    end else begin
      if (tx_hold && (!pcie_tx_valid || tx_held != {pcie_tx_sop, pcie_tx_eop, pcie_tx_keep, pcie_tx_data}))
        fail("pcie_tx changed while it waited for ready");
      if (pcie_tx_valid && stray_status != "")
        fail($sformatf("pcie_tx TLP after %s", stray_status));
      if (pcie_tx_valid && !nvme_latched)
        fail("pcie_tx active in SD mode");

      // memory requests against bus master enable
      if (pcie_tx_valid && pcie_tx_sop && !tx_in_tlp && !tx_hold) begin
        string message;
        message = model.tlp_start(cycle, pcie_tx_data[31:0]);
        if (message != "" && !bme_miss)
          fail(message);

        // runs that go on report one late start a part and count the periods
        if (message != "" && bme_missed_fall != model.bme_fall_cycle) begin
          bme_missed_fall = model.bme_fall_cycle;
          bme_late_windows++;
          if (!bme_shown)
            miss(message);
          bme_shown = 1;
        end
      end
      model.bme_sample(cycle, pcie_cfg_bus_master_enable, pcie_tx_valid || tx_in_tlp);
      if (pcie_tx_valid && pcie_tx_ready) begin
        if (pcie_tx_sop == tx_in_tlp)
          fail($sformatf("pcie_tx sop %0d inside=%0d", pcie_tx_sop, tx_in_tlp));
        if (!pcie_tx_eop && pcie_tx_keep != 4'hF)
          fail("partial pcie_tx beat before eop");
        if (!(pcie_tx_keep inside {4'h1, 4'h3, 4'h7, 4'hF}))
          fail($sformatf("pcie_tx keep %b", pcie_tx_keep));
        for (int d = 0; d < 4; d++)
          if (pcie_tx_keep[d])
            tx_dw.push_back(pcie_tx_data[32 * d +: 32]);
        tx_in_tlp = !pcie_tx_eop;
        if (pcie_tx_eop) begin
          tx_tlp(tx_dw);
          tx_dw.delete();
        end
      end
      tx_hold = pcie_tx_valid && !pcie_tx_ready;
      tx_held = {pcie_tx_sop, pcie_tx_eop, pcie_tx_keep, pcie_tx_data};
      pcie_tx_ready <= tx_stall ? 1'b0 : tx_drops ? ($urandom_range(3) != 0) : 1'b1;
    end
  end

  // host completions

  function automatic void host_serve(int index);
    host_req request;
    tlp_item item;
    int remaining;
    int piece;
    bit [63:0] at;
    bit [63:0] stop;
    bit poison;
    request = host_pending[index];
    remaining = request.bytes - request.sent;
    at = request.address + request.sent;
    if (request.fault == FAULT_DROP) begin
      host_pending.delete(index);
      host_tag_dropped[request.tag] = 1;
      return;
    end

    // a read sent after its tag timed out meets no tag, so each completion counts as unexpected
    if (request.stale)
      errors_expected++;
    if (split_mode == 1)
      stop = (at & ~64'hFF) + 256;
    else if (split_mode == 2)
      stop = at + remaining;
    else if (split_mode == 3)
      stop = (at & ~64'h3F) + 64;
    else
      stop = (at & ~64'h3F) + 64 * $urandom_range(4, 1);
    if (stop > request.address + request.bytes)
      stop = request.address + request.bytes;
    piece = stop - at;
    item = new();

    // a failing status ends the request at the piece that holds the fault
    if ((request.fault == FAULT_UR || request.fault == FAULT_CA) && request.sent + piece > request.fault_after) begin
      item.dw.push_back(32'h0A00_0000);
      item.dw.push_back({HOST_ID, request.fault == FAULT_UR ? 3'b001 : 3'b100, 1'b0, remaining[11:0]});
      item.dw.push_back({pcie_cfg_requester_id, request.tag[7:0], 1'b0, at[6:0]});
      rx_queue.push_back(item);
      host_tag_busy[request.tag] = 0;
      host_pending.delete(index);
      return;
    end
    poison = request.fault == FAULT_EP && request.sent + piece > request.fault_after && !request.poisoned;
    item.dw.push_back({3'b010, 5'b01010, 9'b0, poison, 4'b0, 10'(piece / 4)});
    item.dw.push_back({HOST_ID, 3'b000, 1'b0, remaining[11:0]});
    item.dw.push_back({pcie_cfg_requester_id, request.tag[7:0], 1'b0, at[6:0]});
    for (int d = 0; d < piece / 4; d++)
      item.dw.push_back(model.read_dword(at + 4 * d));
    item.data_bytes = request.data ? piece : 0;
    if (!poison && !request.poisoned && !request.stale) begin
      item.cpl_address = at;
      item.cpl_bytes = piece;
    end
    rx_queue.push_back(item);
    if (poison)
      request.poisoned = 1;
    request.sent += piece;
    if (request.sent >= request.bytes) begin
      host_tag_busy[request.tag] = 0;
      host_pending.delete(index);
    end
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && (completion_lead_tenths > 0 ? rx_completions() : rx_queue.size()) < 2) begin
      int pick;
      int oldest;
      int count;
      pick = -1;
      oldest = -1;
      count = 0;
      foreach (host_pending[i])
        if (host_pending[i].due <= cycle) begin
          if (oldest < 0)
            oldest = i;
          count++;
          if (pick < 0 || (interleave && $urandom_range(count - 1) == 0))
            pick = i;
        end

      // a read waiting over 1000 cycles goes first, because random picks on a
      // busy RX link could otherwise push it past one timeout epoch (1500 cycles
      // in the errors run)
      if (oldest >= 0 && cycle - host_pending[oldest].issued > 1000)
        pick = oldest;
      if (pick >= 0)
        host_serve(pick);
    end
  end

  // CQ head doorbells
  bit cq_doorbells_off;

  always @(posedge clk_core) begin
    if (rst_core_n && model != null && !model.disabled && !cq_doorbells_off)
      for (int q = 0; q < 5; q++)
        if (model.queue[q].enabled && model.queue[q].cq_consumed >= cq_doorbell_batch && !cq_doorbell_busy[q] &&
            $urandom_range(cq_doorbell_rate - 1) == 0) begin
          tlp_item item;
          cq_doorbells++;
          item = new();
          item.dw.push_back(32'h4000_0001);
          item.dw.push_back({HOST_ID, 8'h00, 8'h0F});
          item.dw.push_back(BAR0 + 32'h1004 + 8 * q);
          item.dw.push_back(model.queue[q].cq_tail);
          item.doorbell_queue = q;
          item.doorbell_value = model.queue[q].cq_tail;
          model.queue[q].cq_consumed = 0;
          cq_doorbell_busy[q] = 1;
          rx_queue.push_back(item);
        end
  end

  // interrupts

  int irq_state;
  int irq_wait;
  bit irq_hold;
  bit irq_drop_ok;
  int irq_dropped;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pcie_irq_ack <= 0;
      irq_state = 0;
      if (model != null)
        model.irq_acked();
    end else begin
      string message;
      pcie_irq_ack <= 0;
      case (irq_state)
        0: if (pcie_irq_req) begin
          message = model.irq_raised(pcie_irq_vector);
          if (message != "")
            fail(message);
          irq_state = 1;
          irq_wait = $urandom_range(irq_ack_delay, 1);
        end
        1: begin
          if (!pcie_irq_req && irq_drop_ok) begin
            irq_dropped++;
            model.irq_acked();
            irq_state = 0;
          end else if (!pcie_irq_req || pcie_irq_vector != model.irq_vector_active)
            fail("pcie_irq_req dropped or its vector changed before ack");
          if (!irq_hold)
            irq_wait--;
          if (irq_state == 1 && irq_wait == 0) begin
            pcie_irq_ack <= 1;
            irq_state = 2;
          end
        end
        2: irq_state = 3;
        3: begin
          model.irq_acked();
          if (pcie_irq_req)
            irq_state = 4;
          else
            irq_state = 0;
        end
        4: begin
          if (pcie_irq_req)
            fail("pcie_irq_req held two cycles after ack");
          irq_state = 0;
        end
      endcase
      if (model.irq_overdue(3000) != "")
        fail(model.irq_overdue(3000));
    end
  end

  // back end

  class be_work;
    int        op;
    int        id;
    int        slot;
    longint    lba;
    nfe_cmd    cmd;
    int        due;
    int        beats;
    int        bytes;
    int        offset;
    bit [10:0] status;
    bit [31:0] words[$];
    bit        aborted;
    int        accepted;
  endclass

  class be_status;
    bit [1:0]  op;
    int        id;
    int        slot;
    bit [63:0] data;
    int        due;
    bit        credit;
    nfe_cmd    cmd;
  endclass

  class fw_state;
    nfe_cmd    cmd;
    int        step;
    bit        waiting;
    int        due;
    bit [63:0] request;
  endclass

  be_work be_rd_list[$];
  be_work be_rd_current;
  int be_rd_beat;
  be_work be_wr_list[$];
  bit [31:0] be_wr_words[$];
  be_status be_sts_list[$];
  fw_state fw_table[int];
  bit be_abort_wait[int];
  bit be_slot_busy[32];
  int be_in_use;
  int be_credit_due;
  bit be_credit_started;
  bit [127:0] be_cmd_beats[$];
  int be_cmd_first_op;
  int be_cmd_first_id;
  int be_cmd_first_slot;
  bit be_cmd_hold;
  bit [143:0] be_cmd_held;
  bit be_wr_hold;
  bit [133:0] be_wr_held;
  int be_end_wait = -1;
  int be_end_holds[4];
  int be_write_count;
  int be_chunk_id;
  int be_aborted_writes;
  int be_sts_done_taken;
  realtime be_sts_done_time;
  int be_done_count;
  int be_aborts;
  bit be_done_hold;
  be_work be_done_held[$];

  function automatic int be_latency();
    return $urandom_range(be_latency_max, be_latency_min);
  endfunction

  function automatic void be_post(bit [1:0] op, int id, int slot, bit [63:0] data, int delay, bit credit);
    be_status status;
    status = new();
    status.op = op;
    status.id = id;
    status.slot = slot;
    status.data = data;
    status.due = cycle + delay;
    status.credit = credit;
    be_sts_list.push_back(status);
  endfunction

  function automatic void be_take_slot(int slot);
    if (be_slot_busy[slot])
      fail($sformatf("slot %0d handed to the back end twice", slot));
    be_slot_busy[slot] = 1;
    be_in_use++;
    if (be_in_use > be_capacity)
      fail($sformatf("%0d slot commands at the back end with %0d credits", be_in_use, be_capacity));
  endfunction

  function automatic void be_free_slot(int slot);
    be_slot_busy[slot] = 0;
    be_in_use--;
  endfunction

  function automatic void be_transfer_done(be_work work);
    int delay;
    if (work.aborted) begin
      be_free_slot(work.slot);
      be_credit_due++;
      if (work.op == 1)
        be_aborted_writes++;
      return;
    end
    be_free_slot(work.slot);
    if (be_done_hold && work.op == 1) begin
      be_done_held.push_back(work);
      return;
    end
    delay = $urandom_range(be_done_delay_max, 1);
    if (work.cmd != null && work.accepted + work.cmd.done_after - cycle > delay)
      delay = work.accepted + work.cmd.done_after - cycle;
    be_post(0, work.id, work.slot, {53'h0, work.status}, delay, 1);
    be_sts_list[be_sts_list.size() - 1].cmd = work.cmd;
    be_done_count++;
    if (work.op == 5 && fw_table.exists(work.id)) begin
      fw_table[work.id].step++;
      fw_table[work.id].waiting = 0;
      fw_table[work.id].due = cycle + be_latency();
    end
  endfunction

  function automatic void be_release_done();
    be_done_hold = 0;
    foreach (be_done_held[i]) begin
      be_post(0, be_done_held[i].id, be_done_held[i].slot, {53'h0, be_done_held[i].status}, $urandom_range(4, 1), 1);
      be_sts_list[be_sts_list.size() - 1].cmd = be_done_held[i].cmd;
      be_done_count++;
    end
    be_done_held.delete();
  endfunction

  function automatic void be_reset();
    be_rd_list.delete();
    be_done_held.delete();
    be_rd_current = null;
    be_wr_list.delete();
    be_wr_words.delete();
    be_sts_list.delete();
    fw_table.delete();
    be_abort_wait.delete();
    for (int s = 0; s < 32; s++)
      be_slot_busy[s] = 0;
    be_in_use = 0;
    be_credit_due = 0;
    be_credit_started = 0;
    be_cmd_beats.delete();
    be_cmd_hold = 0;
    be_wr_hold = 0;
  endfunction

  // reads not yet started are dropped on ABORT, unless the run asks for their DONE
  bit be_abort_keeps_reads;

  function automatic void be_abort(int id);
    be_aborts++;
    be_abort_wait[id] = 1;
    for (int i = be_rd_list.size() - 1; i >= 0; i--)
      if (be_rd_list[i].id == id && !be_abort_keeps_reads) begin
        be_free_slot(be_rd_list[i].slot);
        be_credit_due++;
        be_rd_list.delete(i);
      end
    foreach (be_wr_list[i])
      if (be_wr_list[i].id == id)
        be_wr_list[i].aborted = 1;
    fw_table.delete(id);
  endfunction

  function automatic void be_command(int op, int id, int slot, bit [127:0] beats[$]);
    string message;
    nfe_cmd cmd;
    be_work work;
    if (op != 3 && beats.size() != 1)
      fail($sformatf("be_cmd op %0d with %0d beats", op, beats.size()));
    if (nvme_latched ? id > 63 : id != 64)
      fail($sformatf("be_cmd id %0d in %s mode", id, nvme_latched ? "NVMe" : "SD"));
    if (be_abort_wait.exists(id) && op != 4)
      fail($sformatf("be_cmd op %0d for id %0d after its ABORT", op, id));
    work = new();
    work.op = op;
    work.id = id;
    work.slot = slot;
    work.accepted = cycle;
    if (op == 1)
      be_write_count++;
    if (op <= 1)
      be_chunk_id = id;
    if (op inside {2, 3, 4} && slot != 0)
      fail($sformatf("be_cmd op %0d for id %0d with slot %0d", op, id, slot));
    case (op)
      0, 1: begin
        message = model.be_chunk(op, beats[0], cmd);
        if (message != "")
          fail(message);
        be_take_slot(slot);
        work.cmd = cmd;
        work.lba = beats[0][63:0];
        work.beats = 32;
        work.bytes = 512;
        work.status = (cmd.chunk_error == work.lba - cmd.slba) ? cmd.chunk_error_status : 0;
        if (op == 0) begin
          for (int w = 0; w < 128; w++)
            work.words.push_back(model.flash_word(work.lba, w));
          work.due = cycle + be_latency();
          be_rd_list.push_back(work);
        end else
          be_wr_list.push_back(work);
      end
      2: begin
        if (beats[0] != {32'h0, 32'h1, 64'h0})
          fail($sformatf("FLUSH data %h", beats[0]));
        be_post(1, id, 0, 64'h0, be_latency(), 0);
      end
      3: begin
        bit [31:0] entry[16];
        fw_state state;
        if (beats.size() != 4)
          fail($sformatf("FIRMWARE with %0d beats", beats.size()));
        for (int d = 0; d < 16; d++)
          entry[d] = beats[d / 4][32 * (d % 4) +: 32];
        cmd = model.firmware_lookup(entry);
        if (cmd == null)
          fail($sformatf("FIRMWARE for unknown cid %h", entry[0][31:16]));
        if (cmd.hardware)
          fail($sformatf("cid %h opcode %h handed to firmware", cmd.cid, cmd.opcode));
        for (int d = 0; d < 16; d++)
          if (entry[d] != model.entry_dword(cmd, d))
            fail($sformatf("FIRMWARE cid %h dword %0d is %h, expected %h", cmd.cid, d, entry[d], model.entry_dword(cmd, d)));
        if (fw_table.exists(id))
          fail($sformatf("FIRMWARE on busy id %0d", id));
        state = new();
        state.cmd = cmd;
        state.due = cycle + be_latency();
        fw_table[id] = state;
        cmd.be_id = id;
      end
      4: begin
        if (beats[0] != 0)
          fail($sformatf("ABORT for id %0d with data %h", id, beats[0]));
        be_abort(id);
      end
      5: begin
        fw_state state;
        if (!fw_table.exists(id) || !fw_table[id].waiting)
          fail($sformatf("XFER for id %0d with no transfer request", id));
        state = fw_table[id];
        if (beats[0] != {64'h0, state.request})
          fail($sformatf("XFER data %h for request %h", beats[0], state.request));
        be_take_slot(slot);
        work.cmd = state.cmd;
        work.bytes = state.request[31:16];
        work.offset = state.request[63:32];
        work.beats = (work.bytes + 15) / 16;
        if (state.request[0]) begin
          for (int w = 0; w < 4 * work.beats; w++)
            work.words.push_back(w < work.bytes / 4 ? state.cmd.data[work.offset / 4 + w] : 32'h0);
          work.due = cycle + be_latency();
          be_rd_list.push_back(work);
        end else
          be_wr_list.push_back(work);
      end
      default: fail($sformatf("be_cmd op %0d", op));
    endcase
  endfunction

  // command stream
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      be_reset();
      be_cmd_ready <= 0;
    end else begin
      if (be_cmd_valid && stray_status != "")
        fail($sformatf("be_cmd op %0d for id %0d slot %0d after %s", be_cmd_op, be_cmd_id, be_cmd_slot, stray_status));
      if (be_cmd_beats.size() > 0 && be_cmd_ready && !be_cmd_valid)
        fail($sformatf("be_cmd_valid low with be_cmd_ready high after beat %0d of op %0d for id %0d", be_cmd_beats.size(),
                       be_cmd_first_op, be_cmd_first_id));
      if (be_cmd_hold && (!be_cmd_valid || be_cmd_held != {be_cmd_op, be_cmd_id, be_cmd_slot, be_cmd_last, be_cmd_data}))
        fail($sformatf("be_cmd changed while it waited for ready (valid %b, op/id/slot/last %h, was %h)", be_cmd_valid,
                       {be_cmd_op, be_cmd_id, be_cmd_slot, be_cmd_last}, be_cmd_held[143:128]));
      if (be_cmd_valid && be_cmd_ready) begin
        if (be_cmd_beats.size() == 0) begin
          be_cmd_first_op = be_cmd_op;
          be_cmd_first_id = be_cmd_id;
          be_cmd_first_slot = be_cmd_slot;
        end else if (be_cmd_op != be_cmd_first_op || be_cmd_id != be_cmd_first_id || be_cmd_slot != be_cmd_first_slot)
          fail("be_cmd fields changed inside a command");
        be_cmd_beats.push_back(be_cmd_data);
        if (be_cmd_last) begin
          be_command(be_cmd_first_op, be_cmd_first_id, be_cmd_first_slot, be_cmd_beats);
          be_cmd_beats.delete();
        end else if (be_cmd_beats.size() >= 4)
          fail("be_cmd command longer than 4 beats");
      end
      be_cmd_hold = be_cmd_valid && !be_cmd_ready;
      be_cmd_held = {be_cmd_op, be_cmd_id, be_cmd_slot, be_cmd_last, be_cmd_data};
      be_cmd_ready <= be_drops ? ($urandom_range(3) != 0) : 1'b1;
    end
  end

  // read data from flash
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      be_rd_valid <= 0;
    end else begin
      if (be_rd_valid && be_rd_ready) begin
        be_rd_beat++;
        if (be_rd_beat == be_rd_current.beats) begin
          be_transfer_done(be_rd_current);
          be_rd_current = null;
        end
      end
      if (!be_rd_valid || be_rd_ready) begin
        bit idle;
        // compared apart, because Verilator 5.046 folds (handle == null && x) to true
        idle = be_rd_current == null;
        if (idle && !(be_gaps && $urandom_range(2) == 0))
          foreach (be_rd_list[i])
            if (be_rd_list[i].due <= cycle) begin
              be_rd_current = be_rd_list[i];
              be_rd_list.delete(i);
              be_rd_beat = 0;
              break;
            end
        if (be_rd_current != null) begin
          be_rd_valid <= 1;
          be_rd_slot <= be_rd_current.slot;
          be_rd_last <= (be_rd_beat == be_rd_current.beats - 1);
          for (int w = 0; w < 4; w++)
            be_rd_data[32 * w +: 32] <= be_rd_current.words[4 * be_rd_beat + w];
        end else
          be_rd_valid <= 0;
      end
    end
  end

  // write data to flash
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      be_wr_ready <= 0;
      be_end_wait = -1;
      be_end_bank = -1;
    end else begin
      int offered;
      be_work transfer;

      if (be_wr_hold && (!be_wr_valid || be_wr_held != {be_wr_slot, be_wr_last, be_wr_data}))
        fail("be_wr changed while it waited for ready");
      if (be_wr_words.size() > 0 && be_wr_ready && !be_wr_valid) begin
        if (be_wr_gap_count == 0)
          miss($sformatf("be_wr_valid low with be_wr_ready high after beat %0d of %0d of the transfer of slot %0d",
                         be_wr_words.size() / 4, be_wr_list[0].beats, be_wr_list[0].slot));
        be_wr_gap_count++;
      end
      if (be_wr_valid && be_wr_ready) begin
        be_work work;
        int found;

        // a slot transfer is matched to its command by slot, and runs to its end
        found = -1;
        foreach (be_wr_list[i])
          if (found < 0 && be_wr_list[i].slot == be_wr_slot)
            found = i;
        if (be_wr_words.size() > 0 && found != 0)
          fail($sformatf("be_wr slot %0d interleaved with slot %0d", be_wr_slot, be_wr_list[0].slot));
        if (found < 0)
          fail($sformatf("be_wr beat for slot %0d with no WRITE or XFER before it", be_wr_slot));
        if (found > 0) begin
          work = be_wr_list[found];
          be_wr_list.delete(found);
          be_wr_list.push_front(work);
        end
        work = be_wr_list[0];
        for (int w = 0; w < 4; w++)
          be_wr_words.push_back(be_wr_data[32 * w +: 32]);
        if (be_wr_last != (be_wr_words.size() == 4 * work.beats))
          fail($sformatf("be_wr last %0d at beat %0d of %0d", be_wr_last, be_wr_words.size() / 4, work.beats));
        if (be_wr_last) begin
          if (work.op == 1) begin
            bit [31:0] block[128];
            string message;
            for (int w = 0; w < 128; w++)
              block[w] = be_wr_words[w];
            message = model.be_write_data(work.cmd, work.lba, block);
            if (message != "")
              fail(message);
            if (work.status != 0)
              model.flash_unknown[work.lba] = 1;
          end else
            for (int w = 0; w < work.bytes / 4; w++)
              if (be_wr_words[w] != work.cmd.data[work.offset / 4 + w])
                fail($sformatf("be_wr XFER cid %h offset %0d is %h, expected %h", work.cmd.cid, work.offset + 4 * w,
                               be_wr_words[w], work.cmd.data[work.offset / 4 + w]));
          void'(be_wr_list.pop_front());
          be_wr_words.delete();
          be_transfer_done(work);
        end
      end
      be_wr_hold = be_wr_valid && !be_wr_ready;
      be_wr_held = {be_wr_slot, be_wr_last, be_wr_data};

      // one of the last four beats of a slot transfer held, counted by the
      // bank that the transfer ends in. Ready is registered, so it falls one
      // cycle ahead, from the beat count of the transfer on the port or of the
      // next one announced on be_cmd. Beat n - 3 of n is taken half the time,
      // because a hold there leaves the last beat waiting inside the block
      // with the next transfer read in behind it.
      offered = be_wr_words.size() / 4;
      transfer = be_wr_list.size() > 0 ? be_wr_list[0] : null;
      if (be_wr_valid && be_wr_ready && be_wr_last) begin
        be_end_wait = -1;
        be_end_bank = -1;
        if (be_end_hold_max > 0)
          be_end_place = $urandom_range(1) ? 2 : $urandom_range(3);
      end else if (be_wr_hold && be_end_wait < 0 && be_end_hold_max > 0 && transfer != null &&
                   offered == (transfer.beats > be_end_place ? transfer.beats - 1 - be_end_place : 0)) begin
        be_end_wait = $urandom_range(be_end_hold_max, be_end_hold_min) - 1;
        be_end_bank = (transfer.beats - 1) % 4;
        be_end_holds[be_end_bank]++;
      end else if (be_end_wait > 0)
        be_end_wait--;
      if (be_end_hold_max > 0 && be_end_wait != 0 && transfer != null &&
          offered == (transfer.beats > be_end_place ? transfer.beats - 1 - be_end_place : 0))
        be_wr_ready <= 0;
      else
        be_wr_ready <= be_drops ? ($urandom_range(3) != 0) : 1'b1;
    end
  end

  // status, firmware steps and credits
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      be_sts_valid <= 0;
      be_credit_valid <= 0;
    end else begin
      int finished[$];
      if (be_sts_valid && be_sts_ready) begin
        be_status status;
        status = be_sts_list.pop_front();
        if (status.credit)
          be_credit_due++;
        if (status.op == 0) begin
          be_sts_done_taken++;
          be_sts_done_time = $realtime;
          if (status.cmd != null)
            model.chunk_done(status.cmd, status.data[10:0]);
        end
      end
      if (!be_sts_valid || be_sts_ready) begin
        if (be_sts_list.size() > 0 && be_sts_list[0].due <= cycle && !(be_gaps && $urandom_range(2) == 0)) begin
          be_sts_valid <= 1;
          be_sts_op <= be_sts_list[0].op;
          be_sts_id <= be_sts_list[0].id;
          be_sts_slot <= be_sts_list[0].slot;
          be_sts_data <= be_sts_list[0].data;
        end else
          be_sts_valid <= 0;
      end

      foreach (fw_table[id])
        if (!fw_table[id].waiting && fw_table[id].due <= cycle) begin
          fw_state state;
          state = fw_table[id];
          if (state.step < state.cmd.xfer_bytes.size()) begin
            state.request = {32'(state.cmd.xfer_offset[state.step]), 16'(state.cmd.xfer_bytes[state.step]), 15'h0,
                             1'(state.cmd.xfer_to_host[state.step])};
            state.waiting = 1;
            be_post(2, id, 0, state.request, 0, 0);
          end else if (!state.cmd.final_hold) begin
            be_post(1, id, 0, {state.cmd.final_dw0, 16'h0, 5'h0, state.cmd.final_status}, 0, 0);
            finished.push_back(id);
          end
        end
      foreach (finished[i])
        fw_table.delete(finished[i]);

      finished.delete();
      foreach (be_abort_wait[id]) begin
        bit busy;
        busy = be_rd_current != null && be_rd_current.id == id;
        foreach (be_rd_list[i])
          if (be_rd_list[i].id == id)
            busy = 1;
        foreach (be_wr_list[i])
          if (be_wr_list[i].id == id)
            busy = 1;
        if (!busy) begin
          be_post(3, id, 0, 64'h0, 1, 0);
          finished.push_back(id);
        end
      end
      foreach (finished[i])
        be_abort_wait.delete(finished[i]);

      if (!be_credit_started && be_sts_ready) begin
        be_credit_started = 1;
        be_credit_due += be_capacity;
      end
      if (be_credit_due > 0 && !(be_gaps && $urandom_range(1) == 0)) begin
        be_credit_valid <= 1;
        be_credit_due--;
      end else
        be_credit_valid <= 0;
    end
  end

  function automatic bit be_idle();
    if (be_rd_current != null)
      return 0;
    return be_rd_list.size() == 0 && be_wr_list.size() == 0 && fw_table.size() == 0 && be_abort_wait.size() == 0 &&
           be_in_use == 0 && be_sts_list.size() == 0 && be_done_held.size() == 0;
  endfunction

  // SD link

  bit sd_abort;
  int sd_core_reset_edges;
  bit sd_rdata_hold;
  bit [31:0] sd_rdata_held;
  bit sd_resp_hold;
  bit [7:0] sd_resp_held;

  always @(posedge clk_sd) begin
    if (!rst_core_n)
      sd_core_reset_edges++;
    else
      sd_core_reset_edges = 0;
    if (!rst_sd_n || sd_core_reset_edges > 5) begin
      if (sd_cmd_ready || sd_wdata_ready || sd_rdata_valid || sd_resp_valid)
        fail($sformatf("SD port active during %s (cmd_ready %b wdata_ready %b rdata_valid %b resp_valid %b)",
                       rst_sd_n ? "rst_core_n" : "rst_sd_n", sd_cmd_ready, sd_wdata_ready, sd_rdata_valid, sd_resp_valid));
      sd_rdata_hold = 0;
      sd_resp_hold = 0;
    end else if (rst_core_n) begin
      if (nvme_latched && (sd_cmd_ready || sd_wdata_ready || sd_rdata_valid || sd_resp_valid))
        fail($sformatf("SD port active in NVMe mode (cmd_ready %b wdata_ready %b rdata_valid %b resp_valid %b)", sd_cmd_ready,
                       sd_wdata_ready, sd_rdata_valid, sd_resp_valid));
      if (sd_rdata_hold && (!sd_rdata_valid || sd_rdata_data != sd_rdata_held))
        fail("sd_rdata changed while it waited for ready");
      if (sd_resp_hold && (!sd_resp_valid || sd_resp_status != sd_resp_held))
        fail("sd_resp changed while it waited for ready");
      sd_rdata_hold = sd_rdata_valid && !sd_rdata_ready;
      sd_rdata_held = sd_rdata_data;
      sd_resp_hold = sd_resp_valid && !sd_resp_ready;
      sd_resp_held = sd_resp_status;
    end else begin
      sd_rdata_hold = 0;
      sd_resp_hold = 0;
    end
  end

  task automatic sd_command(bit write, int address, int count, output int status, output bit aborted);
    nfe_cmd cmd;
    int total;
    int sent;
    int got;
    bit answered;
    cmd = new();
    cmd.hardware = 1;
    cmd.opcode = write ? OP_WRITE : OP_READ;
    cmd.slba = address;
    cmd.nlb = count;
    cmd.nsid = 1;
    cmd.cid = 16'hFFFF;
    total = (count + 1) * 128;
    cmd.bytes = total * 4;
    cmd.data = new[total];
    for (int w = 0; w < total; w++)
      cmd.data[w] = write ? $urandom : model.flash_word(address + w / 128, w % 128);
    model.claim_lbas(cmd);
    aborted = 0;
    status = -1;
    sent = 0;
    got = 0;
    answered = 0;
    sd_abort = 0;

    // inputs change at the falling edge, because blocking writes from a task
    // would race the design at the rising edge
    @(negedge clk_sd);
    sd_cmd_valid = 1;
    sd_cmd_write = write;
    sd_cmd_addr = address;
    sd_cmd_count = count;
    forever begin
      bit taken;
      taken = sd_cmd_ready;
      @(negedge clk_sd);
      if (sd_abort) begin
        aborted = 1;
        break;
      end
      if (taken)
        break;
    end
    sd_cmd_valid = 0;

    // data and response
    while (!aborted && !answered) begin
      bit word_out;
      bit word_in;
      bit response;
      if (write) begin
        if (sent < total && !(sd_gaps && $urandom_range(3) == 0)) begin
          sd_wdata_valid = 1;
          sd_wdata_data = cmd.data[sent];
        end else
          sd_wdata_valid = 0;
      end
      sd_rdata_ready = !write && !(sd_drops && $urandom_range(2) == 0);
      sd_resp_ready = !(sd_drops && $urandom_range(2) == 0);
      word_out = sd_wdata_valid && sd_wdata_ready;
      word_in = sd_rdata_valid && sd_rdata_ready;
      response = sd_resp_valid && sd_resp_ready;
      if (word_in) begin
        if (write || got >= total)
          fail("sd_rdata word beyond the command");
        if (sd_rdata_data != cmd.data[got] && !model.flash_unknown.exists(address + got / 128))
          fail($sformatf("sd_rdata LBA %0d word %0d is %h, expected %h%s", address + got / 128, got % 128, sd_rdata_data,
                         cmd.data[got], rst_core_n ? "" : ", during rst_core_n"));
      end
      if (response)
        status = sd_resp_status;
      @(negedge clk_sd);
      if (sd_abort) begin
        aborted = 1;
        break;
      end
      if (word_out)
        sent++;
      if (word_in)
        got++;
      if (response) begin
        answered = 1;
        if (write ? sent != total : got != total)
          fail($sformatf("sd_resp after %0d of %0d words", write ? sent : got, total));
      end
    end
    sd_wdata_valid = 0;
    sd_rdata_ready = 0;
    sd_resp_ready = 0;
    if (aborted && write)
      for (int b = 0; b <= count; b++)
        model.flash_unknown[address + b] = 1;
  endtask

  // register ring

  class ring_req;
    bit        write;
    bit [7:0]  node;
    bit [7:0]  index;
    bit [31:0] data;
    bit [7:0]  status;
    bit [31:0] rdata;
    int        length = 8;
    bit        must_serve;
    bit        done;
    bit        lost;
    realtime   start = -1;
  endclass

  ring_req ring_queue[$];
  ring_req ring_current;
  int ring_pos;
  int ring_gap;
  ring_req ring_drive_req;
  int ring_drive_pos;
  bit [8:0] ring_hist_byte[16];
  ring_req ring_hist_req[16];
  int ring_hist_pos[16];
  bit ring_hist_clean[16];
  bit ring_hist_passed[16];
  int ring_edge;
  int ring_clean_from;
  int ring_node_from;
  bit ring_aligned;
  bit ring_unsure;
  int ring_frames_checked;

  function automatic bit [7:0] ring_byte(ring_req request, int pos);
    case (pos)
      0: return request.node;
      1: return {7'h0, request.write};
      2: return request.index;
      3: return 8'h00;
      default: return request.data[8 * (pos - 4) +: 8];
    endcase
  endfunction

  always @(posedge clk_ring) begin
    int slot;
    int old;
    slot = ring_edge % 16;
    ring_hist_byte[slot] = {ring_in_frame, ring_in_data};
    ring_hist_req[slot] = ring_in_frame ? ring_drive_req : null;
    ring_hist_pos[slot] = ring_drive_pos;

    // after a ring reset the node serves nothing until it has seen a gap. It
    // leaves reset two or three edges after the port, so a gap before
    // ring_node_from is not seen, and one before ring_clean_from may or may not be.
    if (rst_ring_n && !ring_in_frame && ring_edge >= ring_clean_from)
      ring_aligned = 1;
    else if (rst_ring_n && !ring_in_frame && ring_edge >= ring_node_from)
      ring_unsure = 1;
    ring_hist_clean[slot] = rst_ring_n && ring_edge >= ring_clean_from && ring_aligned;
    ring_hist_passed[slot] = rst_ring_n && ring_in_frame && !ring_aligned && !ring_unsure;
    if (!ring_hist_clean[slot] && ring_hist_req[slot] != null)
      ring_hist_req[slot].lost = 1;
    if (!rst_ring_n) begin
      if (ring_out_frame)
        fail("ring_out_frame during rst_ring_n");

      // bytes still inside the node when the reset hits are lost as well
      for (int back = 1; back < 9; back++) begin
        ring_hist_clean[(ring_edge + 16 - back) % 16] = 0;
        ring_hist_passed[(ring_edge + 16 - back) % 16] = 0;
        if (ring_hist_req[(ring_edge + 16 - back) % 16] != null) begin
          ring_hist_req[(ring_edge + 16 - back) % 16].lost = 1;
          ring_hist_req[(ring_edge + 16 - back) % 16].done = 1;
        end
      end
      ring_clean_from = ring_edge + 4;
      ring_node_from = ring_edge + 3;
      ring_aligned = 0;
      ring_unsure = 0;
    end else if (ring_edge >= 8) begin
      ring_req request;
      int pos;
      old = (ring_edge - 8) % 16;
      request = ring_hist_req[old];
      pos = ring_hist_pos[old];
      if (ring_hist_passed[old]) begin
        // until ring_clean_from a byte can still meet the node in reset and leave as a gap
        if ({ring_out_frame, ring_out_data} != ring_hist_byte[old] && (ring_out_frame || ring_edge - 8 >= ring_clean_from))
          fail($sformatf("ring byte %h out, %h in 8 cycles before (byte %0d for node %h ahead of the first gap after a ring reset)",
                         {ring_out_frame, ring_out_data}, ring_hist_byte[old], pos, request.node));
        if (pos == request.length - 1)
          request.done = 1;
      end else if (request != null && request.lost) begin
        if (pos == request.length - 1)
          request.done = 1;
      end else if (!ring_hist_clean[old]) begin
        if (ring_out_frame && {ring_out_frame, ring_out_data} != ring_hist_byte[old])
          fail("ring byte changed after a ring reset");
      end else if (request == null || request.node != NODE || request.length != 8) begin
        if ({ring_out_frame, ring_out_data} != ring_hist_byte[old])
          fail($sformatf("ring byte %h out, %h in 8 cycles before (%s)", {ring_out_frame, ring_out_data}, ring_hist_byte[old],
                         request == null ? "gap" : $sformatf("byte %0d of a %0d-byte frame for node %h", pos, request.length,
                                                             request.node)));
        if (request != null && pos == request.length - 1)
          request.done = 1;
      end else begin
        if (!ring_out_frame)
          fail("ring frame lost a byte");
        if (pos < 3 && ring_out_data != ring_hist_byte[old][7:0])
          fail($sformatf("ring frame byte %0d changed", pos));
        if (pos == 3) begin
          request.status = ring_out_data;
          if (ring_out_data != 8'h01 && ring_out_data != 8'h02)
            fail($sformatf("ring status %h", ring_out_data));
        end
        if (pos > 3) begin
          if (request.status == 8'h01 && !request.write)
            request.rdata[8 * (pos - 4) +: 8] = ring_out_data;
          else if (ring_out_data != ring_hist_byte[old][7:0])
            fail($sformatf("ring data byte %0d changed on a %s", pos, request.write ? "write" : "frame not done"));
        end
        if (pos == 7) begin
          request.done = 1;
          ring_frames_checked++;
        end
      end
    end
    ring_edge++;

    // driver
    if (!rst_ring_n) begin
      ring_in_frame <= 0;
      ring_drive_req = null;
      if (ring_current != null) begin
        ring_current.lost = 1;
        ring_current.done = 1;
        ring_current = null;
      end
    end else begin
      bit idle;
      bit ready;
      ring_drive_req = null;
      // compared apart, because Verilator 5.046 folds (handle == null && x) to true
      idle = ring_current == null;

      // a frame that must be served waits for a gap that the node has seen.
      // The queue head is read in a branch of its own, because Verilator
      // evaluates it even when the queue is empty.
      ready = 0;
      if (ring_queue.size() > 0)
        ready = ring_aligned || !ring_queue[0].must_serve;
      if (idle && ring_gap == 0 && ready) begin
        ring_current = ring_queue.pop_front();
        ring_current.start = $realtime;
        ring_pos = 0;
      end
      if (ring_current != null) begin
        ring_in_frame <= 1;
        ring_in_data <= ring_byte(ring_current, ring_pos);
        ring_drive_req = ring_current;
        ring_drive_pos = ring_pos;
        ring_pos++;
        if (ring_pos == ring_current.length) begin
          ring_current = null;
          // a short frame needs a gap after it, or the next frame's bytes complete it,
          // and so does a frame ahead of the first gap after a ring reset
          ring_gap = (ring_drive_req.length != 8 || !ring_aligned) ? 1 : $urandom_range(2);
        end
      end else begin
        if (ring_gap > 0)
          ring_gap--;
        ring_in_frame <= 0;
        ring_in_data <= $urandom;
      end
    end
  end

  function automatic ring_req ring_post(bit write, bit [7:0] index, bit [31:0] data, bit must_serve = 0);
    ring_req request;
    request = new();
    request.must_serve = must_serve;
    request.write = write;
    request.node = NODE;
    request.index = index;
    request.data = data;
    ring_queue.push_back(request);
    return request;
  endfunction

  function automatic void ring_other(int frames);
    for (int f = 0; f < frames; f++) begin
      ring_req request;
      request = new();
      request.node = $urandom_range(255);
      if (request.node == NODE)
        request.node = 8'h12;
      request.write = $urandom;
      request.index = $urandom;
      request.data = $urandom;
      ring_queue.push_back(request);
    end
  endfunction

  task automatic ring_wait(ring_req request);
    int waited;
    waited = 0;
    while (!request.done) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 2000)
        fail("ring frame never returned");
    end
  endtask

  task automatic ring_write(bit [7:0] index, bit [31:0] data);
    ring_req request;
    request = ring_post(1, index, data, 1);
    ring_wait(request);
    if (request.status != 8'h01 || request.lost)
      fail($sformatf("ring write of register %h returned status %h", index, request.status));
  endtask

  task automatic ring_read(bit [7:0] index, output bit [31:0] value);
    ring_req request;
    request = ring_post(0, index, 0, 1);
    ring_wait(request);
    if (request.status != 8'h01 || request.lost)
      fail($sformatf("ring read of register %h returned status %h", index, request.status));
    value = request.rdata;
  endtask

  task automatic ring_expect(bit [7:0] index, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    ring_read(index, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("ring register %h reads %h, expected %h", index, value, expected));
  endtask

  // resets and power up

  int core_release_cycle;
  bit rx_ready_seen;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rx_ready_seen = 0;
      core_release_cycle = cycle;
    end else if (!rx_ready_seen) begin
      if (pcie_rx_ready)
        rx_ready_seen = 1;
      else if (cycle - core_release_cycle > 17)
        fail("pcie_rx_ready still low 16 cycles after rst_core_n");
    end
  end

  // pcie_rx pauses for exactly three cycles after a short completion's
  // header, and never in SD mode
  bit [4:0] rx_pause_due;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rx_pause_due <= 0;
    end else begin
      if (rx_ready_seen && nvme_latched && pcie_rx_ready == rx_pause_due[0])
        fail($sformatf("pcie_rx_ready %b outside the pause after a short completion", pcie_rx_ready));
      if (rx_ready_seen && !nvme_latched && !pcie_rx_ready)
        fail("pcie_rx_ready fell in SD mode");
      rx_pause_due <= (rx_pause_due >> 1) | ((pcie_rx_valid && pcie_rx_ready && pcie_rx_sop &&
                      pcie_rx_data[31:24] == 8'h4A && pcie_rx_data[9:0] != 0 && pcie_rx_data[9:0] <= 5) ?
                      5'b01110 : 5'b0);
    end
  end

  task automatic core_reset(real length_ns, bit nvme);
    #0.37;
    rst_core_n = 0;
    sd_abort = 1;
    mode_nvme = nvme;
    #(length_ns);
    @(negedge clk_core);
    rst_core_n = 1;
    core_state_reset(nvme);
  endtask

  function automatic void core_state_reset(bit nvme);
    nvme_latched = nvme;
    model.drop_all();
    model.disabled = 1;
    rdy_low_cycle = cycle;
    for (int q = 0; q < 5; q++)
      model.queue[q].enabled = 0;
    model.irq_mask = 0;
    model.admin_irq_enable = 1;
    model.entries_posted = 0;
    errors_expected = 0;
    timeouts_expected = 0;
    cc_disabling = 0;
  endfunction

  task automatic power_up(bit nvme);
    mode_nvme = nvme;

    // a falling edge is needed, because flops start in a random state and an
    // asynchronous reset acts only on its edge. It comes before the first clock
    // edge, so that no check judges the start state. A reset synchronizer may
    // start at 0 and then pass no edge, so scan_mode routes the port resets
    // past the synchronizers for that edge.
    rst_core_n = 1;
    rst_sd_n = 1;
    rst_ring_n = 1;
    scan_mode = 1;
    #0.5;
    rst_core_n = 0;
    rst_sd_n = 0;
    rst_ring_n = 0;
    #0.1;
    scan_mode = 0;
    #(200 + $urandom_range(50));
    rst_ring_n = 1;
    #($urandom_range(30));
    rst_sd_n = 1;
    #($urandom_range(30));
    @(negedge clk_core);
    rst_core_n = 1;
    nvme_latched = nvme;
    repeat (20) @(posedge clk_core);
  endtask

  // NVMe host

  bit pair_doorbells;
  int sq_doorbells;
  int cq_doorbells;
  int joint_doorbells;

  function automatic void ring_doorbell(int q);
    bit [31:0] payload[$];
    model.queue[q].sq_tail_rung = model.queue[q].sq_tail;
    sq_doorbells++;
    if (pair_doorbells && !cq_doorbells_off && model.queue[q].cq_consumed >= cq_doorbell_batch &&
        !cq_doorbell_busy[q] && $urandom_range(1)) begin
      tlp_item item;

      // sq tail and cq head of one pair in a single write
      cq_doorbells++;
      joint_doorbells++;
      item = new();
      item.dw.push_back(32'h4000_0002);
      item.dw.push_back({HOST_ID, 8'h00, 8'hFF});
      item.dw.push_back(BAR0 + 32'h1000 + 8 * q);
      item.dw.push_back(model.queue[q].sq_tail);
      item.dw.push_back(model.queue[q].cq_tail);
      item.doorbell_queue = q;
      item.doorbell_value = model.queue[q].cq_tail;
      model.queue[q].cq_consumed = 0;
      cq_doorbell_busy[q] = 1;
      rx_queue.push_back(item);
    end else if (pair_doorbells && q == 0 && $urandom_range(1)) begin
      // the first dword lands on an unmapped offset
      payload.push_back($urandom);
      payload.push_back(model.queue[q].sq_tail);
      bar_write('h0FFC, payload, 4'hF, 4'hF, $urandom_range(1));
    end else
      reg_write('h1000 + 8 * q, model.queue[q].sq_tail);
  endfunction

  task automatic wait_rdy(bit level);
    bit [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read('h1C, value);
      tries++;
      if (tries > 400)
        fail($sformatf("CSTS.RDY never became %0d", level));
      if (value[0] != level)
        repeat (20) @(posedge clk_core);
    end while (value[0] != level);
  endtask

  task automatic setup_io_queue(int q, int sq_size, int cq_size, int vector, bit irq_enable);
    ring_req last;
    bit high;
    bit [7:0] base;
    high = $urandom_range(1);
    model.set_queue(q, sq_size, cq_size, vector, irq_enable, high);
    base = 8'h10 + 8 * (q - 1);
    last = ring_post(1, base + 5, 0, 1);
    last = ring_post(1, base + 0, model.queue[q].sq_base[31:0], 1);
    last = ring_post(1, base + 1, model.queue[q].sq_base[63:32], 1);
    last = ring_post(1, base + 2, model.queue[q].cq_base[31:0], 1);
    last = ring_post(1, base + 3, model.queue[q].cq_base[63:32], 1);
    last = ring_post(1, base + 4, {16'(cq_size - 1), 16'(sq_size - 1)}, 1);
    last = ring_post(1, base + 5, {22'h0, 2'b11, 3'h0, irq_enable, 1'b0, 3'(vector)}, 1);
    ring_wait(last);
    if (last.status != 8'h01)
      fail("ring write of a queue control register failed");
  endtask

  task automatic nvme_start(int admin_size, bit io_queues, int io_size_min = 16, int io_size_max = 64);
    bit [31:0] value;
    bit [31:0] value_hi;
    model.set_queue(0, admin_size, admin_size, 0, 1, $urandom_range(1));
    reg_write('h24, {4'h0, 12'(admin_size - 1), 4'h0, 12'(admin_size - 1)});
    reg_write64('h28, model.queue[0].sq_base);
    reg_write64('h30, model.queue[0].cq_base);
    reg_write('h14, 32'h0046_0001);
    cc_disabling = 0;
    wait_rdy(1);
    model.disabled = 0;
    reg_read2('h28, 2, value, value_hi);
    if ({value_hi, value} != model.queue[0].sq_base)
      fail($sformatf("ASQ reads %h", {value_hi, value}));
    if (io_queues)
      for (int q = 1; q <= 4; q++) begin
        int size;
        size = $urandom_range(io_size_max, io_size_min);
        setup_io_queue(q, size, $urandom_range(io_size_max, io_size_min), q, 1);
      end
  endtask

  // commands in flight may complete with any status until RDY falls
  task automatic nvme_stop();
    foreach (model.active[i])
      model.active[i].status_free = 1;
    cc_disabling = 1;
    reg_write('h14, 32'h0046_0000);
    wait_rdy(0);
    nvme_stopped();
  endtask

  task automatic nvme_stopped();
    if (host_pending.size() > 0)
      foreach (host_pending[i])
        if (host_pending[i].fault != FAULT_DROP)
          fail("CSTS.RDY fell while a host read was still open");
    foreach (rx_queue[i])
      if (rx_queue[i].dw[0][28:24] == 5'b01010)
        fail("CSTS.RDY fell while a completion was on its way");
    if (rx_item != null && rx_item.dw[0][28:24] == 5'b01010)
      fail("CSTS.RDY fell while a completion was on its way");
    repeat (4) @(posedge clk_core);
    if (!be_idle())
      fail("CSTS.RDY fell while the back end still held work");
    for (int t = 0; t < 256; t++)
      if (host_tag_dropped[t]) begin
        host_tag_busy[t] = 0;
        host_tag_dropped[t] = 0;
      end
    model.drop_all();
    for (int q = 0; q < 5; q++)
      model.queue[q].enabled = 0;
    cc_disabling = 0;
  endtask

  task automatic submit(nfe_cmd cmd, bit ring = 1);
    int waited;
    waited = 0;
    while (!model.sq_has_room(cmd.sqid)) begin
      // entries placed without a doorbell are rung before the wait, because
      // they count against the room and would never complete to free it
      if (model.queue[cmd.sqid].enabled && model.queue[cmd.sqid].sq_tail != model.queue[cmd.sqid].sq_tail_rung)
        ring_doorbell(cmd.sqid);
      @(posedge clk_core);
      waited++;
      if (waited > 200000)
        fail($sformatf("SQ %0d never had room", cmd.sqid));
    end
    model.place_entry(cmd);
    if (ring)
      ring_doorbell(cmd.sqid);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (model.active.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d commands outstanding, oldest cid %h opcode %h on SQ %0d", model.active.size(),
                       model.active[0].cid, model.active[0].opcode, model.active[0].sqid));
    end
  endtask

  longint written_lba[$];
  int written_nlb[$];

  function automatic nfe_cmd make_io(int q, bit [7:0] opcode, int nlb, int first_offset, int list_offset,
                                     longint slba = -1);
    nfe_cmd cmd;
    bit high;
    cmd = model.new_cmd(q, opcode);
    high = $urandom_range(1);
    cmd.nlb = nlb;
    cmd.expect_status = SC_OK;
    if (opcode == OP_FLUSH) begin
      cmd.bytes = 0;
      return cmd;
    end
    cmd.slba = slba >= 0 ? slba : model.alloc_lba(nlb + 1);
    cmd.to_host = opcode == OP_READ;
    if (nlb > 255) begin
      cmd.bytes = 512;
      model.build_prps(cmd, first_offset, list_offset, high);
      cmd.bytes = 0;
      cmd.expect_status = SC_INVALID;
      return cmd;
    end
    cmd.bytes = (nlb + 1) * 512;
    model.build_prps(cmd, first_offset, list_offset, high);
    model.fill_data(cmd);
    model.claim_lbas(cmd);
    if (opcode == OP_WRITE) begin
      written_lba.push_back(cmd.slba);
      written_nlb.push_back(nlb);
    end
    return cmd;
  endfunction

  function automatic nfe_cmd make_firmware(int q, bit [7:0] opcode, int bytes, bit to_host, int first_offset,
                                           int xfer_max);
    nfe_cmd cmd;
    cmd = model.new_cmd(q, opcode);
    cmd.hardware = 0;
    cmd.bytes = bytes;
    cmd.to_host = to_host;
    cmd.cdw10 = $urandom;
    cmd.cdw11 = $urandom;
    if (bytes > 0) begin
      model.build_prps(cmd, first_offset, 8 * $urandom_range(511), $urandom_range(1));
      model.fill_data(cmd);
    end
    for (int offset = 0; offset < bytes;) begin
      int size;
      size = xfer_max > 0 ? xfer_max : 4 * $urandom_range(128, 1);
      if (size > bytes - offset)
        size = bytes - offset;
      cmd.xfer_to_host.push_back(to_host);
      cmd.xfer_bytes.push_back(size);
      cmd.xfer_offset.push_back(offset);
      offset += size;
    end
    cmd.final_status = SC_OK;
    cmd.final_dw0 = $urandom;
    cmd.expect_status = SC_OK;
    cmd.expect_dw0 = cmd.final_dw0;
    return cmd;
  endfunction

  function automatic int pick_offset();
    case ($urandom_range(9))
      0: return 'h004;
      1: return 'h008;
      2: return 'h104;
      3: return 'hFF0;
      4, 5: return 0;
      default: return 4 * $urandom_range(1023);
    endcase
  endfunction

  function automatic int pick_list_offset();
    case ($urandom_range(4))
      0: return 'hFE0;
      1: return 'hFF8;
      2: return 0;
      default: return 8 * $urandom_range(511);
    endcase
  endfunction

  function automatic int pick_nlb();
    case ($urandom_range(19))
      0: return $urandom_range(63, 16);
      1: return $urandom_range(255, 200);
      default: return $urandom_range(15);
    endcase
  endfunction

  function automatic nfe_cmd random_io(int q);
    nfe_cmd cmd;
    int choice;
    choice = $urandom_range(99);
    if (choice < 4)
      return make_io(q, OP_FLUSH, 0, 0, 0);
    if (choice < 6)
      return make_io(q, $urandom_range(1) ? OP_READ : OP_WRITE, 256 + $urandom_range(20), 0, 0);
    if (choice < 8) begin
      cmd = make_io(q, OP_READ, 0, 0, 0);
      cmd.psdt = 2'b01;
      cmd.expect_status = SC_INVALID;
      cmd.bytes = 0;
      model.finish_lbas(cmd);
      return cmd;
    end
    if (choice < 22 && written_lba.size() > 0) begin
      int pick;
      pick = $urandom_range(written_lba.size() - 1);
      if (!model.lba_busy(written_lba[pick], written_nlb[pick]))
        return make_io(q, OP_READ, written_nlb[pick], pick_offset(), pick_list_offset(), written_lba[pick]);
    end
    cmd = make_io(q, choice < 60 ? OP_READ : OP_WRITE, pick_nlb(), pick_offset(), pick_list_offset());
    if ($urandom_range(24) == 0) begin
      cmd.chunk_error = $urandom_range(cmd.nlb);
      cmd.chunk_error_status = SC_MEDIA;
      cmd.expect_status = SC_MEDIA;
    end
    return cmd;
  endfunction

  function automatic nfe_cmd random_admin();
    case ($urandom_range(3))
      0: return make_firmware(0, OP_IDENTIFY, 4096, 1, pick_offset(), 512);
      1: return make_firmware(0, OP_GET_LOG, 4 * $urandom_range(128, 1), 1, pick_offset(), 0);
      2: return make_firmware(0, OP_FW_DL, 4 * $urandom_range(512, 1), 0, pick_offset(), 0);
      default: return make_firmware(0, OP_GET_FEAT, 0, 0, 0, 0);
    endcase
  endfunction

  // every credit is back once the back end holds no work
  task automatic check_counters();
    int waited;
    waited = 0;
    while (!be_idle() || be_credit_due > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail("back end never went idle");
    end
    repeat (16) @(posedge clk_core);
    ring_expect(8'h04, model.entries_posted);
    ring_expect(8'h05, errors_expected);
    ring_expect(8'h06, timeouts_expected);
    ring_expect(8'h01, {18'h0, 6'(be_capacity > 63 ? 63 : be_capacity), 8'h00}, 32'h0000_3F00);
  endtask

  // runs

  task automatic run_workload();
    int reads;
    int writes;
    int window;
    int read_cycles;
    int write_cycles;
    int mixed_cycles;
    host_latency_min = 133;
    host_latency_max = 133;
    split_mode = 1;
    interleave = 0;
    be_latency_min = 8;
    be_latency_max = 16;
    irq_ack_delay = 4;
    cq_doorbell_rate = 1;
    pcie_cfg_max_payload = 1;
    pcie_cfg_max_read_request = 2;
    power_up(1);
    nvme_start(8, 0);
    for (int q = 1; q <= 4; q++)
      setup_io_queue(q, 64, 64, q, 1);

    // host writes, NVMe Read of 4 KB pages
    reads = 24;
    window = reads - 4;
    for (int i = 0; i < reads; i++)
      submit(make_io(1 + i % 4, OP_READ, 7, 0, 0));
    wait_idle(60000);
    read_cycles = (tx_page_cycle[reads - 1] - tx_page_cycle[3]) / window;

    // host reads, NVMe Write of 4 KB pages
    rx_page_cycle.delete();
    rx_data_bytes = 0;
    writes = 24;
    for (int i = 0; i < writes; i++)
      submit(make_io(1 + i % 4, OP_WRITE, 7, 0, 0));
    wait_idle(60000);
    write_cycles = (rx_page_cycle[writes - 1] - rx_page_cycle[3]) / window;

    // both directions
    rx_page_cycle.delete();
    rx_data_bytes = 0;
    tx_page_cycle.delete();
    tx_data_bytes = 0;
    for (int i = 0; i < 16; i++) begin
      submit(make_io(1 + (2 * i) % 4, OP_READ, 7, 0, 0));
      submit(make_io(2 + (2 * i) % 4, OP_WRITE, 7, 0, 0));
    end
    wait_idle(60000);
    mixed_cycles = ((tx_page_cycle[15] > rx_page_cycle[15] ? tx_page_cycle[15] : rx_page_cycle[15]) -
                    (tx_page_cycle[3] < rx_page_cycle[3] ? tx_page_cycle[3] : rx_page_cycle[3])) / 12;
    $display("host write %0d cycles a page, host read %0d cycles a page", read_cycles, write_cycles);
    $display("FIGURE page_cycles %0d", read_cycles > write_cycles ? read_cycles : write_cycles);
    $display("FIGURE mixed_page_cycles %0d", mixed_cycles);
    check_counters();
  endtask

  // 128 commands of 4 KB on queues 1 and 2
  task automatic mixed_batch(string layout, string traffic, output int cycles);
    int pages[$];
    int first;
    int last;
    int placed[5];
    int held[$];
    int kept[$];
    rx_page_cycle.delete();
    rx_data_bytes = 0;
    tx_page_cycle.delete();
    tx_data_bytes = 0;
    sq_doorbells = 0;
    cq_doorbells = 0;
    joint_doorbells = 0;
    rx_choices = 0;
    rx_completions_ahead = 0;
    for (int i = 0; i < 128; i++) begin
      bit write;
      int q;
      write = traffic == "writes" || (traffic == "mixed" && i % 2 == 1);
      if (traffic != "mixed")
        q = 1 + i % 2;
      else if (layout == "both")
        q = 1 + (i / 2) % 2;
      else
        q = write ? 2 : 1;
      if (host_queue_depth > 0) begin
        held.push_back(2 * q + write);
      end else begin
        placed[q]++;
        submit(make_io(q, write ? OP_WRITE : OP_READ, 7, 0, 0), placed[q] % sq_doorbell_batch == 0);
      end
    end

    // paced host
    while (held.size() > 0) begin
      kept.delete();
      foreach (held[n])
        if (model.queue[held[n] / 2].outstanding < host_queue_depth)
          submit(make_io(held[n] / 2, held[n] % 2 ? OP_WRITE : OP_READ, 7, 0, 0));
        else
          kept.push_back(held[n]);
      held = kept;
      @(posedge clk_core);
    end
    ring_all();
    wait_idle(100000);

    foreach (tx_page_cycle[i])
      pages.push_back(tx_page_cycle[i]);
    foreach (rx_page_cycle[i])
      pages.push_back(rx_page_cycle[i]);
    // pages of either kind, without the first and last eighth
    pages.sort();
    if (pages.size() != 128)
      fail($sformatf("%0d pages moved for 128 commands", pages.size()));
    first = pages[15];
    last = pages[111];
    if (traffic == "mixed")
      cycles = (last - first + 24) / 48;
    else
      cycles = (last - first + 48) / 96;
    $display("%s, %s queues: %0d read and %0d write pages, pages 16 to 112 in %0d cycles", traffic, layout,
             tx_page_cycle.size(), rx_page_cycle.size(), last - first);
    $display("%s, %s queues: %0d SQ tail and %0d CQ head doorbells (%0d in one write), completion first at %0d of %0d",
             traffic, layout, sq_doorbells, cq_doorbells, joint_doorbells, rx_completions_ahead, rx_choices);
  endtask

  // reads and writes mixed one to one, each kind on its own queue and then
  // both kinds on both. +mixed_queues picks one layout, +mixed_traffic one kind.
  // +mixed_host=paired uses queues of 256 entries, rings an SQ once per two
  // entries and a CQ once per eight, acknowledges an interrupt 2 cycles after
  // its request, and sends a waiting completion ahead of doorbells nine times
  // in ten. +mixed_host=single does the same but rings an SQ for every entry.
  // +mixed_host=paced is single with at most 16 commands outstanding on each
  // queue, placing the next one when a completion entry of that queue arrives.
  // +mixed_host=shallow is paced with at most 8.
  task automatic run_mixed_spec();
    string layout;
    string traffic;
    string host;
    int queue_size;
    int own_cycles;
    int both_cycles;
    layout = "";
    traffic = "mixed";
    host = "bench";
    void'($value$plusargs("mixed_queues=%s", layout));
    void'($value$plusargs("mixed_traffic=%s", traffic));
    void'($value$plusargs("mixed_host=%s", host));
    if (!(layout == "" || layout == "own" || layout == "both") ||
        !(traffic == "mixed" || traffic == "reads" || traffic == "writes") ||
        !(host == "bench" || host == "paired" || host == "single" || host == "paced" ||
          host == "shallow"))
      fail($sformatf("mixed_queues=%s mixed_traffic=%s mixed_host=%s", layout, traffic, host));
    host_latency_min = 133;
    host_latency_max = 133;
    split_mode = 1;
    interleave = 0;
    be_latency_min = 0;
    be_latency_max = 0;
    be_done_delay_max = 1;
    be_capacity = 63;
    irq_ack_delay = 4;
    cq_doorbell_rate = 1;
    pcie_cfg_max_payload = 1;
    pcie_cfg_max_read_request = 2;
    queue_size = 64;
    if (host != "bench") begin
      irq_ack_delay = 1;
      sq_doorbell_batch = host == "paired" ? 2 : 1;
      host_queue_depth = host == "paced" ? 16 : host == "shallow" ? 8 : 0;
      cq_doorbell_batch = 8;
      pair_doorbells = 1;
      completion_lead_tenths = 9;
      queue_size = 256;
    end
    power_up(1);
    nvme_start(8, 0);
    setup_io_queue(1, queue_size, queue_size, 1, 1);
    setup_io_queue(2, queue_size, queue_size, 2, 1);

    // larger of the two layouts
    if (traffic != "mixed") begin
      mixed_batch("own", traffic, own_cycles);
      if (traffic == "reads")
        $display("FIGURE read_spec_page_cycles %0d", own_cycles);
      else
        $display("FIGURE write_spec_page_cycles %0d", own_cycles);
    end else if (layout != "") begin
      mixed_batch(layout, traffic, own_cycles);
      $display("FIGURE mixed_spec_page_cycles %0d", own_cycles);
    end else begin
      mixed_batch("own", traffic, own_cycles);
      mixed_batch("both", traffic, both_cycles);
      $display("FIGURE mixed_spec_page_cycles %0d", own_cycles > both_cycles ? own_cycles : both_cycles);
    end
    check_counters();
  endtask

  task automatic random_traffic(int count, bit admin, int outstanding_max = 40);
    for (int i = 0; i < count; i++) begin
      nfe_cmd cmd;
      if (admin && $urandom_range(9) == 0)
        cmd = random_admin();
      else
        cmd = random_io($urandom_range(4, 1));
      while (model.active.size() >= outstanding_max)
        @(posedge clk_core);
      submit(cmd, $urandom_range(3) != 0 || i == count - 1);
      if ($urandom_range(3) == 0)
        repeat ($urandom_range(60)) @(posedge clk_core);
    end
    ring_all();
  endtask

  function automatic void ring_all();
    for (int q = 0; q < 5; q++)
      if (model.queue[q].enabled && model.queue[q].sq_tail != model.queue[q].sq_tail_rung)
        ring_doorbell(q);
  endfunction

  task automatic run_nvme_random();
    bit [31:0] value;
    bit [31:0] value_hi;
    pcie_cfg_max_payload = $urandom_range(3);
    pcie_cfg_max_read_request = $urandom_range(3);
    be_capacity = $urandom_range(40, 8);
    power_up(1);
    reg_read2('h00, 2, value, value_hi);
    if (value != 32'h1401_00FF || value_hi != 32'h0000_0020)
      fail($sformatf("CAP reads %h_%h", value_hi, value));
    reg_read('h08, value);
    if (value != 32'h0001_0400)
      fail($sformatf("VS reads %h", value));
    nvme_start(16, 1, 8, 48);
    random_traffic(30, 1);

    // masked vector 2 for a while
    reg_write('h0C, 32'h4);
    reg_read('h0C, value);
    if (value[4:0] != 5'h04)
      fail($sformatf("INTMS reads %h after setting bit 2", value));
    model.irq_mask = 5'h04;
    random_traffic(15, 1);
    repeat (200) @(posedge clk_core);
    model.irq_mask = 0;
    model.vector_uncovered_cycle[2] = cycle;
    reg_write('h10, 32'h4);
    reg_read('h0C, value);
    if (value[4:0] != 0)
      fail($sformatf("INTMS reads %h after INTMC", value));

    // bus master enable low for a while
    fork
      random_traffic(15, 1);
      begin
        repeat (300) @(posedge clk_core);
        @(negedge clk_core);
        pcie_cfg_bus_master_enable = 0;
        repeat (400) @(negedge clk_core);
        pcie_cfg_bus_master_enable = 1;
      end
    join
    wait_idle(60000);

    // shutdown notification when idle
    reg_write('h14, 32'h0046_4001);
    repeat (50) @(posedge clk_core);
    reg_read('h1C, value);
    if (value[3:2] != 2'b10)
      fail($sformatf("CSTS %h after SHN with no command", value));
    reg_write('h14, 32'h0046_0001);
    repeat (10) @(posedge clk_core);
    random_traffic(10, 1);
    wait_idle(60000);
    check_counters();
  endtask

  task automatic run_sd_mode();
    int status;
    bit aborted;
    longint lba[$];
    int count[$];
    power_up(0);
    ring_expect(8'h01, 0, 32'h1);
    repeat (20) @(posedge clk_core);
    for (int i = 0; i < 8; i++) begin
      int blocks;
      blocks = i == 3 ? 12 : $urandom_range(3);
      lba.push_back(model.alloc_lba(blocks + 1));
      count.push_back(blocks);
      sd_command(1, lba[i], blocks, status, aborted);
      if (status != 0)
        fail($sformatf("SD write status %0d", status));
      if ($urandom_range(1))
        sd_command(0, lba[$urandom_range(i)], 0, status, aborted);
    end
    foreach (lba[i]) begin
      sd_command(0, lba[i], count[i], status, aborted);
      if (status != 0)
        fail($sformatf("SD read status %0d", status));
    end

    // a failed block
    begin
      longint address;
      address = model.alloc_lba(3);
      fork
        sd_command(1, address, 2, status, aborted);
        begin
          while (!model.lba_owner.exists(address)) @(posedge clk_core);
          model.lba_owner[address].chunk_error = 1;
          model.lba_owner[address].chunk_error_status = SC_MEDIA;
        end
      join
      if (status != 1)
        fail($sformatf("SD write with a failed block gave status %0d", status));
    end
    sd_command(0, model.alloc_lba(2), 1, status, aborted);
    if (status != 0)
      fail($sformatf("SD read status %0d", status));
    ring_expect(8'h01, 0, 32'h7);
  endtask

  task automatic run_ring();
    bit [31:0] value;
    ring_req request;
    ring_req frames[$];
    power_up(1);
    ring_other(3);
    ring_expect(8'h00, 32'h4E46_4531);
    ring_expect(8'h01, 32'h1, 32'h7);
    ring_expect(8'h02, 32'h1, 32'h1);
    ring_expect(8'h07, 32'h0001_0000);
    ring_expect(8'h05, 0);
    ring_expect(8'h08, 0);
    ring_write(8'h07, 32'h0000_1234);
    ring_other(2);
    ring_expect(8'h07, 32'h0000_1234);

    // queue registers keep their page bits at 0
    for (int q = 1; q <= 4; q++) begin
      bit [7:0] base;
      base = 8'h10 + 8 * (q - 1);
      frames.push_back(ring_post(1, base + 0, 32'hABCD_E123 + q, 1));
      frames.push_back(ring_post(1, base + 1, 32'h0000_0003 * q, 1));
      frames.push_back(ring_post(1, base + 2, 32'h1234_5FFF, 1));
      frames.push_back(ring_post(1, base + 4, {16'(q * 7), 16'(q * 3)}, 1));
    end
    ring_other(4);
    ring_wait(frames[frames.size() - 1]);
    foreach (frames[i])
      if (frames[i].status != 1)
        fail("queue register write not done");
    for (int q = 1; q <= 4; q++) begin
      bit [7:0] base;
      base = 8'h10 + 8 * (q - 1);
      ring_expect(base + 0, (32'hABCD_E123 + q) & ~32'hFFF);
      ring_expect(base + 1, 32'h0000_0003 * q);
      ring_expect(base + 2, 32'h1234_5000);
      ring_expect(base + 4, {16'(q * 7), 16'(q * 3)});
    end

    // a frame cut short by a gap performs nothing
    request = ring_post(1, 8'h07, 32'h0000_0077);
    request.length = 6;
    ring_other(1);
    ring_wait(request);
    ring_expect(8'h07, 32'h0000_1234);

    // first served read after a ring reset, at four release phases
    for (int phase = 0; phase < 4; phase++) begin
      #0.37;
      rst_ring_n = 0;
      #(160.37 + 10 * phase);
      rst_ring_n = 1;
      ring_expect(8'h07, 32'h0000_1234);
    end

    // an access during core reset
    #0.37;
    rst_core_n = 0;
    repeat (2) @(posedge clk_ring);
    request = ring_post(1, 8'h07, 32'h0000_0555);
    ring_wait(request);
    if (request.status != 8'h02)
      fail($sformatf("ring write during core reset returned status %h", request.status));
    request = ring_post(0, 8'h00, 32'hCAFE_F00D);
    ring_wait(request);
    if (request.status != 8'h02)
      fail($sformatf("ring read during core reset returned status %h", request.status));
    @(negedge clk_core);
    rst_core_n = 1;
    repeat (30) @(posedge clk_core);
    ring_expect(8'h07, 32'h0001_0000);

    // ring and BAR0 traffic together
    nvme_start(8, 1, 8, 16);
    fork
      random_traffic(20, 0);
      begin
        for (int i = 0; i < 12; i++) begin
          ring_expect(8'h00, 32'h4E46_4531);
          ring_other($urandom_range(2));
          ring_expect(8'h01, 32'h7, 32'h7);
        end
      end
    join
    wait_idle(60000);
    check_counters();
    if (ring_frames_checked < 40)
      fail("too few ring frames checked");
  endtask

  task automatic run_errors();
    nfe_cmd cmd;
    bit [31:0] value;
    host_latency_min = 20;
    host_latency_max = 120;
    power_up(1);
    nvme_start(16, 1, 16, 32);
    ring_write(8'h07, 32'd1500);

    // failed data reads
    for (int i = 0; i < 9; i++) begin
      cmd = make_io(1 + i % 4, OP_WRITE, $urandom_range(12, 1), pick_offset(), pick_list_offset());
      cmd.fault = i % 3 == 0 ? FAULT_UR : i % 3 == 1 ? FAULT_CA : FAULT_EP;
      cmd.fault_offset = 4 * $urandom_range(cmd.bytes / 4 - 1);
      cmd.expect_status = SC_TRANSFER;
      submit(cmd);
      submit(random_io(1 + (i + 1) % 4));
    end
    wait_idle(60000);

    // failed PRP list reads
    for (int i = 0; i < 3; i++) begin
      cmd = make_io(1 + i, i == 1 ? OP_WRITE : OP_READ, $urandom_range(40, 17), pick_offset(), pick_list_offset());
      cmd.fault_on_list = i == 0 ? FAULT_UR : i == 1 ? FAULT_EP : FAULT_CA;
      cmd.expect_status = SC_TRANSFER;
      submit(cmd);
      submit(random_io(4));
    end
    wait_idle(60000);

    // a failed part while the other part of the same slot is late
    cmd = make_io(2, OP_WRITE, 7, 'h104, 0);
    cmd.fault = FAULT_UR;
    cmd.fault_offset = 3900;
    cmd.late_offset = 3600;
    cmd.late_cycles = 600;
    cmd.expect_status = SC_TRANSFER;
    submit(cmd);
    repeat (100) @(posedge clk_core);
    for (int i = 0; i < 12; i++)
      submit(random_io(1 + i % 4));
    wait_idle(60000);

    // completion timeout
    cmd = make_io(3, OP_WRITE, 3, pick_offset(), 0);
    cmd.fault = FAULT_DROP;
    cmd.fault_offset = 600;
    cmd.expect_status = SC_TRANSFER;
    submit(cmd);
    for (int i = 0; i < 6; i++)
      submit(random_io(1 + i % 4));
    wait_idle(60000);

    // invalid doorbell
    reg_write('h1000 + 8, model.queue[1].sq_size + 3);
    errors_expected++;
    for (int i = 0; i < 4; i++)
      submit(random_io(1));
    wait_idle(60000);
    check_counters();

    // CC.EN cleared mid-traffic with a read that never completes
    cmd = make_io(4, OP_WRITE, 5, 0, 0);
    cmd.fault = FAULT_DROP;
    cmd.fault_offset = 100;
    submit(cmd);
    for (int i = 0; i < 16; i++)
      submit(random_io(1 + i % 4));
    repeat ($urandom_range(400, 100)) @(posedge clk_core);
    nvme_stop();
    ring_expect(8'h06, timeouts_expected);
    nvme_start(16, 1, 16, 32);
    ring_write(8'h07, 32'd1500);
    for (int i = 0; i < 10; i++)
      submit(random_io(1 + i % 4));
    wait_idle(60000);

    // failed submission fetch
    fetch_fault[2] = FAULT_CA;
    cmd = make_io(2, OP_READ, 1, 0, 0);
    submit(cmd);
    repeat (400) @(posedge clk_core);
    reg_read('h1C, value);
    if (!value[1])
      fail($sformatf("CSTS %h after a failed fetch", value));
    if (!cmd.done)
      cmd.status_free = 1;
    nvme_stop();
    reg_read('h1C, value);
    if (value[1:0] != 0)
      fail($sformatf("CSTS %h after disable", value));
    nvme_start(16, 1, 16, 32);
    for (int i = 0; i < 12; i++)
      submit(random_io(1 + i % 4));
    wait_idle(60000);
    check_counters();
  endtask

  task automatic run_firmware();
    nfe_cmd cmd;
    nfe_cmd create;
    bit [7:0] base;
    power_up(1);
    nvme_start(8, 0);

    // identify, log page and data from the host
    submit(make_firmware(0, OP_IDENTIFY, 4096, 1, 0, 512));
    submit(make_firmware(0, OP_IDENTIFY, 4096, 1, 'h200, 0));
    submit(make_firmware(0, OP_GET_LOG, 512, 1, 'h104, 512));
    cmd = make_firmware(0, OP_GET_LOG, 36, 1, 'hFF0, 0);
    submit(cmd);
    submit(make_firmware(0, OP_FW_DL, 1024, 0, 'h008, 512));
    submit(make_firmware(0, OP_FW_DL, 100, 0, 'h004, 0));
    cmd = make_firmware(0, OP_GET_FEAT, 0, 0, 0, 0);
    cmd.final_status = 11'h002;
    cmd.expect_status = 11'h002;
    submit(cmd);
    wait_idle(60000);

    // create I/O queues through firmware and the ring
    for (int q = 1; q <= 4; q++) begin
      int size;
      size = $urandom_range(48, 8);
      base = 8'h10 + 8 * (q - 1);
      model.set_queue(q, size, size, q, 1, $urandom_range(1));
      model.queue[q].enabled = 0;
      create = make_firmware(0, OP_CREATE_CQ, 0, 0, 0, 0);
      create.final_hold = 1;
      create.cdw10 = {16'(size - 1), 16'(q)};
      create.cdw11 = {16'(q), 16'h0003};
      submit(create);
      while (create.be_id < 0)
        @(posedge clk_core);
      ring_write(base + 2, model.queue[q].cq_base[31:0]);
      ring_write(base + 3, model.queue[q].cq_base[63:32]);
      ring_write(base + 4, {16'(size - 1), 16'(size - 1)});
      ring_write(base + 5, {22'h0, 2'b10, 3'h0, 1'b1, 1'b0, 3'(q)});
      create.final_hold = 0;
      wait_idle(60000);
      create = make_firmware(0, OP_CREATE_SQ, 0, 0, 0, 0);
      create.final_hold = 1;
      submit(create);
      while (create.be_id < 0)
        @(posedge clk_core);
      ring_write(base + 0, model.queue[q].sq_base[31:0]);
      ring_write(base + 1, model.queue[q].sq_base[63:32]);
      ring_write(base + 5, {22'h0, 2'b11, 3'h0, 1'b1, 1'b0, 3'(q)});
      create.final_hold = 0;
      wait_idle(60000);
      model.restart_queue(q);
    end

    // I/O on the new queues, firmware opcodes on I/O queues too
    for (int i = 0; i < 40; i++) begin
      if (i % 10 == 5)
        submit(make_firmware($urandom_range(4, 1), OP_DSM, 4 * $urandom_range(256, 1), 0, pick_offset(), 0));
      else if (i % 10 == 8)
        submit(random_admin());
      else
        submit(random_io($urandom_range(4, 1)));
    end
    wait_idle(60000);
    check_counters();
  endtask

  task automatic run_reset_each();
    int status;
    bit aborted;
    bit [31:0] value;
    ring_req request;
    power_up(1);
    nvme_start(16, 1, 16, 32);

    // core reset under NVMe traffic
    fork
      random_traffic(40, 1);
    join_none
    repeat (1500) @(posedge clk_core);
    disable fork;
    ring_all();
    ring_other(2);
    core_reset(200 + $urandom_range(60), 1);
    reg_read('h08, value);
    if (value != 32'h0001_0400)
      fail("VS read right after core reset");
    errors_expected = 0;
    timeouts_expected = 0;
    nvme_start(16, 1, 16, 32);
    random_traffic(20, 1);
    wait_idle(60000);

    // ring reset under NVMe and ring traffic
    fork
      random_traffic(30, 0);
      begin
        repeat (400) @(posedge clk_core);
        ring_other(3);
        request = ring_post(0, 8'h00, 0);
        repeat (3) @(posedge clk_ring);
        #0.37;
        rst_ring_n = 0;
        #(200 + $urandom_range(60));
        @(negedge clk_ring);
        rst_ring_n = 1;
        request = ring_post(0, 8'h00, 0);
        ring_wait(request);
        if (!request.lost && (request.status != 1 || request.rdata != 32'h4E46_4531))
          fail("ring read right after ring reset");
        ring_expect(8'h00, 32'h4E46_4531);
      end
    join
    wait_idle(60000);

    // SD reset in NVMe mode changes nothing
    fork
      random_traffic(20, 0);
      begin
        repeat (300) @(posedge clk_core);
        #0.37;
        rst_sd_n = 0;
        #(60.37);
        @(negedge clk_sd);
        rst_sd_n = 1;
      end
    join
    wait_idle(60000);
    check_counters();

    // SD mode
    core_reset(200, 0);
    repeat (30) @(posedge clk_core);
    sd_command(1, model.alloc_lba(4), 3, status, aborted);

    // SD reset in the middle of a write
    begin
      longint address;
      address = model.alloc_lba(4);
      fork
        sd_command(1, address, 3, status, aborted);
        begin
          repeat (300) @(posedge clk_sd);
          sd_abort = 1;
          #0.37;
          rst_sd_n = 0;
          #(50.37);
          @(negedge clk_sd);
          rst_sd_n = 1;
        end
      join
      if (!aborted)
        fail("SD command not aborted by rst_sd_n");
    end
    address_check_sd();

    // core reset in the middle of a read
    begin
      longint address;
      address = model.alloc_lba(4);
      fork
        sd_command(0, address, 3, status, aborted);
        begin
          repeat (260) @(posedge clk_sd);
          core_reset(180, 0);
        end
      join
    end
    address_check_sd();

    // ring reset during SD traffic
    fork
      sd_command(1, model.alloc_lba(3), 2, status, aborted);
      begin
        repeat (100) @(posedge clk_sd);
        #0.37;
        rst_ring_n = 0;
        #(170.37);
        @(negedge clk_ring);
        rst_ring_n = 1;
        request = ring_post(0, 8'h01, 0);
        ring_wait(request);
        ring_expect(8'h01, 0, 32'h1);
      end
    join
    if (aborted || status != 0)
      fail("SD write disturbed by a ring reset");
  endtask

  task automatic address_check_sd();
    int status;
    bit aborted;
    longint address;
    address = model.alloc_lba(3);
    sd_command(1, address, 1, status, aborted);
    if (aborted || status != 0)
      fail($sformatf("SD write after a reset: status %0d", status));
    sd_command(0, address, 1, status, aborted);
    if (aborted || status != 0)
      fail($sformatf("SD read after a reset: status %0d", status));
  endtask

  task automatic run_reset_min();
    int status;
    bit aborted;
    ring_req request;
    power_up(0);

    // rst_sd_n at each word of a write block and of a read block
    for (int position = 0; position < 128; position += (position < 8 || position > 120) ? 1 : 5) begin
      for (int direction = 0; direction < 2; direction++) begin
        longint address;
        address = model.alloc_lba(3);
        fork
          sd_command(direction == 0, address, 1, status, aborted);
          begin
            int words;
            words = 0;
            while (words < 128 + position) begin
              @(posedge clk_sd);
              if (direction == 0 ? (sd_wdata_valid && sd_wdata_ready) : (sd_rdata_valid && sd_rdata_ready))
                words++;
            end
            sd_abort = 1;
            #0.37;
            rst_sd_n = 0;
            #(40.37);
            rst_sd_n = 1;
          end
        join
      end
    end
    address_check_sd();

    // rst_core_n and both together at a few word positions
    for (int position = 3; position < 128; position += 31) begin
      longint address;
      address = model.alloc_lba(3);
      fork
        sd_command(position % 2, address, 1, status, aborted);
        begin
          repeat (position) @(posedge clk_sd);
          sd_abort = 1;
          if (position % 3 == 0) begin
            #0.37;
            rst_sd_n = 0;
            #($urandom_range(9));
          end
          rst_core_n = 0;
          #(160.37);
          rst_core_n = 1;
          rst_sd_n = 1;
          nvme_latched = 0;
          model.drop_all();
        end
      join
      address_check_sd();
    end

    // ring reset at each cycle of a ring access
    for (int offset = 0; offset < 16; offset++) begin
      request = ring_post(1, 8'h07, 32'h100 + offset);
      repeat (offset) @(posedge clk_ring);
      #0.37;
      rst_ring_n = 0;
      #(160.37);
      rst_ring_n = 1;
      ring_wait(request);
      repeat (8) @(posedge clk_ring);
      begin
        bit [31:0] value;
        bit expected;
        ring_read(8'h07, value);
        if (request.lost)
          expected = value == 32'h0001_0000 || value == 32'h100 + offset;
        else if (request.status == 8'h01)
          expected = value == 32'h100 + offset;
        else
          expected = value == 32'h0001_0000;
        if (!expected)
          fail($sformatf("TIMEOUT_LIMIT %h after a ring reset at cycle %0d of a write", value, offset));
      end
      ring_write(8'h07, 32'h0001_0000);
    end

    // core reset at each cycle of a ring access
    for (int offset = 0; offset < 16; offset++) begin
      request = ring_post(1, 8'h07, 32'h200 + offset);
      repeat (offset) @(posedge clk_ring);
      #0.37;
      rst_core_n = 0;
      #(160.37);
      rst_core_n = 1;
      ring_wait(request);
      repeat (25) @(posedge clk_core);
      if (request.status != 8'h01)
        ring_expect(8'h07, 32'h0001_0000);
      ring_expect(8'h00, 32'h4E46_4531);
      ring_write(8'h07, 32'h0001_0000);
    end

    // all three together, then NVMe from a random state
    #0.37;
    rst_core_n = 0;
    rst_sd_n = 0;
    rst_ring_n = 0;
    mode_nvme = 1;
    #(160.37);
    rst_ring_n = 1;
    rst_sd_n = 1;
    rst_core_n = 1;
    nvme_latched = 1;
    model.drop_all();
    repeat (30) @(posedge clk_core);
    for (int round = 0; round < 3; round++) begin
      errors_expected = 0;
      timeouts_expected = 0;
      nvme_start(16, 1, 8, 32);
      fork
        random_traffic(30, 1);
      join_none
      repeat ($urandom_range(2500, 300)) @(posedge clk_core);
      disable fork;
      ring_all();
      case (round)
        0: core_reset(160, 1);
        1: begin
          #0.37;
          rst_sd_n = 0;
          rst_ring_n = 0;
          core_reset(160, 1);
          rst_sd_n = 1;
          rst_ring_n = 1;
        end
        default: begin
          #0.37;
          rst_ring_n = 0;
          #(160.37);
          rst_ring_n = 1;
          repeat (20) @(posedge clk_ring);
          wait_idle(60000);
          core_reset(160, 1);
        end
      endcase
      repeat (20) @(posedge clk_core);
    end
    nvme_start(16, 1, 8, 32);
    random_traffic(20, 1);
    wait_idle(60000);
    check_counters();
  endtask

  task automatic run_ready_drops();
    int status;
    bit aborted;
    tx_drops = 1;
    rx_gaps = 1;
    be_drops = 1;
    be_gaps = 1;
    sd_drops = 1;
    sd_gaps = 1;
    power_up(1);
    nvme_start(16, 1, 8, 48);
    random_traffic(60, 1);
    wait_idle(60000);
    check_counters();
    core_reset(200, 0);
    repeat (30) @(posedge clk_core);
    for (int i = 0; i < 6; i++) begin
      longint address;
      int blocks;
      blocks = $urandom_range(3);
      address = model.alloc_lba(blocks + 1);
      sd_command(1, address, blocks, status, aborted);
      if (status != 0)
        fail($sformatf("SD write status %0d", status));
      sd_command(0, address, blocks, status, aborted);
      if (status != 0)
        fail($sformatf("SD read status %0d", status));
    end
  endtask

  // BAR0 reads queue while pcie_tx is held, and completions keep arriving
  task automatic bar0_stall(int round);
    int waited;
    int released;

    // host reads and writes open before the stall
    for (int i = 0; i < 12; i++)
      submit(make_io(1 + i % 3, i % 2 ? OP_WRITE : OP_READ, $urandom_range(7, 1), pick_offset(), pick_list_offset()));
    waited = 0;
    while (host_pending.size() < 4) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail("no host reads open before the stall");
    end
    tx_stall = 1;
    repeat (2) @(posedge clk_core);

    // four reads, the non-posted credit, with a write between them
    if (round == 0) begin
      bar_post(0, 'h00, 2, 0);
      reg_write('h0C, 32'h10);
      bar_post(1, 'h0C, 1, 1);
      bar_post(2, 'h14, 1, 0);
      bar_post(3, 'h30, 2, 1);
      reg_write('h10, 32'h10);
    end else begin
      bar_post(0, 'h24, 1, 1);
      bar_post(1, 'h28, 2, 0);
      bar_post(2, 'h1C, 1, 0);
      bar_post(3, 'h34, 2, 1);
    end

    // pcie_rx takes every TLP while nothing leaves on pcie_tx
    for (int c = 0; c < 1500; c++) begin
      @(posedge clk_core);
      if (!pcie_rx_ready && !rx_pause_due[0])
        fail("pcie_rx_ready fell while pcie_tx was held");
      if (pcie_tx_valid && pcie_tx_ready)
        fail("pcie_tx moved while its ready was held low");
    end
    if (rx_queue.size() > 0 || rx_item != null || host_pending.size() > 0)
      fail($sformatf("host TLPs still waiting after the stall (%0d queued, %0d reads open)", rx_queue.size(),
                     host_pending.size()));
    for (int t = 0; t < 4; t++)
      if (bar_done[t])
        fail("CplD while pcie_tx was held");

    // CplD goes first, behind at most the TLP on the port and one committed behind it
    released = tx_other_count;
    tx_stall = 0;
    if (round == 0) begin
      bar_expect(0, 32'h1401_00FF, 32'h0000_0020);
      bar_expect(1, 32'h10);
      bar_expect(2, 32'h0046_0001);
      bar_expect(3, model.queue[0].cq_base[31:0], model.queue[0].cq_base[63:32]);
    end else begin
      bar_expect(0, {4'h0, 12'(model.queue[0].cq_size - 1), 4'h0, 12'(model.queue[0].sq_size - 1)});
      bar_expect(1, model.queue[0].sq_base[31:0], model.queue[0].sq_base[63:32]);
      bar_expect(2, 32'h1);
      bar_expect(3, model.queue[0].cq_base[63:32], 32'h0);
    end
    for (int t = 0; t < 4; t++)
      if (bar_done_others[t] - released > 2)
        fail($sformatf("%0d other TLPs went ahead of the CplD for tag %0d", bar_done_others[t] - released, t));
  endtask

  task automatic run_bar0();
    bit [31:0] value;
    bit [31:0] value_hi;
    bit [31:0] payload[$];
    pcie_cfg_max_payload = 0;
    pcie_cfg_max_read_request = 0;
    pair_doorbells = 1;
    power_up(1);

    // byte enables, 4DW headers and long writes, with the controller off
    payload = '{32'hA5A5_5A5A};
    bar_write('h24, payload, 4'b0101, 4'b0000, 0);
    reg_read('h24, value);
    if (value != 32'h00A5_005A)
      fail($sformatf("AQA reads %h after a write of bytes 0 and 2", value));
    payload = '{32'hFFFF_FFFF};
    bar_write('h24, payload, 4'b1010, 4'b0000, 1);
    reg_read('h24, value);
    if (value != 32'h0FA5_0F5A)
      fail($sformatf("AQA reads %h after a write of bytes 1 and 3", value));
    payload = '{32'h0000_FF00};
    bar_write('h14, payload, 4'b0001, 4'b0000, 0);
    reg_read('h14, value);
    if (value != 0)
      fail($sformatf("CC reads %h after a write of byte 0 alone", value));
    payload = '{32'h1F};
    bar_write('h0C, payload, 4'b0010, 4'b0000, 1);
    reg_read('h0C, value);
    if (value != 0)
      fail($sformatf("INTMS reads %h after a write without byte 0", value));
    reg_write64('h30, 64'h0000_0007_0000_3000);
    payload = '{32'h1234_5678, 32'h9ABC_DEF0, 32'h1111_1000, 32'h2222_2000};
    bar_write('h28, payload, 4'hF, 4'hF, 1);
    reg_read2('h28, 2, value, value_hi);
    if ({value_hi, value} != 64'h9ABC_DEF0_1234_5000)
      fail($sformatf("ASQ reads %h after a four-dword write", {value_hi, value}));
    reg_read2('h30, 2, value, value_hi);
    if ({value_hi, value} != 64'h0000_0007_0000_3000)
      fail($sformatf("ACQ reads %h, changed by the third dword of a longer write", {value_hi, value}));
    payload = '{32'hAAAA_BBBB, 32'hCCCC_DDDD};
    bar_write('h30, payload, 4'b0011, 4'b1100, 0);
    reg_read2('h30, 2, value, value_hi);
    if ({value_hi, value} != 64'hCCCC_0007_0000_B000)
      fail($sformatf("ACQ reads %h after a two-dword write with partial enables", {value_hi, value}));

    nvme_start(16, 1, 16, 32);
    for (int round = 0; round < 2; round++) begin
      bar0_stall(round);
      wait_idle(60000);
    end

    // write-only and unmapped offsets read 0
    reg_read2('h1008, 2, value, value_hi);
    if (value != 0 || value_hi != 0)
      fail($sformatf("doorbells read %h_%h", value_hi, value));
    reg_read2('h3C, 2, value, value_hi);
    if (value != 0 || value_hi != 0)
      fail($sformatf("offsets 3C and 40 read %h_%h", value_hi, value));
    reg_read2('h10, 2, value, value_hi);
    if (value != 0 || value_hi != 32'h0046_0001)
      fail($sformatf("INTMC and CC read %h_%h", value_hi, value));
    random_traffic(10, 1);
    wait_idle(60000);
    check_counters();
  endtask

  // CC.EN cleared at random points, under a held pcie_tx, with every tag timed out
  task automatic run_disable();
    be_abort_keeps_reads = 1;
    be_capacity = 70;
    pair_doorbells = 1;
    irq_ack_delay = 60;
    host_latency_min = 20;
    host_latency_max = 150;
    power_up(1);
    for (int round = 0; round < 6; round++) begin
      nvme_start(16, 1, round == 1 ? 4 : 8, round == 1 ? 6 : 32);
      if (round == 3) begin
        // admin completions without interrupts
        ring_write(8'h02, 0);
        model.admin_irq_enable = 0;
        for (int i = 0; i < 6; i++)
          submit(random_admin());
        wait_idle(60000);
        ring_write(8'h02, 1);
        model.admin_irq_enable = 1;
      end
      if (round == 4) begin
        // one data read lost on each of tags 8 to 15, which then time out and stay unused
        ring_write(8'h07, 32'd1000);
        host_latency_min = 200;
        host_latency_max = 300;
        drop_tags = 16'hFF00;
        for (int i = 0; i < 12; i++)
          submit(make_io(1 + i % 4, OP_WRITE, 3, 0, 0));
        wait_idle(60000);
        if (drop_tags != 0)
          fail($sformatf("tags %b never carried a data read", drop_tags));
        host_latency_min = 20;
        host_latency_max = 150;
        check_counters();
        nvme_stop();
        ring_write(8'h07, 32'h0001_0000);
        continue;
      end
      // with no CQ head doorbell the CQs fill and entries wait in the CQ writer
      cq_doorbells_off = round == 1;
      fork
        begin
          fork
            random_traffic(30, 1);
          join_none
          repeat (round == 1 ? 3000 : $urandom_range(2000, 200)) @(posedge clk_core);
          disable fork;
        end
      join
      ring_all();
      if (round % 2 == 0) begin
        // completions pile up in the CQ writer and are dropped
        tx_stall = 1;
        repeat ($urandom_range(600, 200)) @(posedge clk_core);
        fork
          nvme_stop();
          begin
            repeat ($urandom_range(400, 50)) @(posedge clk_core);
            tx_stall = 0;
          end
        join
      end else
        nvme_stop();
      cq_doorbells_off = 0;
      check_counters();
    end
    nvme_start(16, 1, 8, 32);
    random_traffic(10, 1);
    wait_idle(60000);
    check_counters();
  endtask

  // CQ entries that the disable drops, first one that waits for the head
  // doorbell of a full CQ, then two that pcie_tx has not started because bus
  // master enable is 0
  task automatic run_disable_cq_drop();
    nfe_cmd waiting[$];
    nfe_cmd cmd;
    int effective;
    int chunks;
    int waited;
    int requests;
    string held;
    bit [31:0] value;
    power_up(1);
    for (int round = 0; round < 2; round++) begin
      nvme_start(16, 0);
      setup_io_queue(1, 16, 4, 1, 1);
      waiting.delete();
      if (round == 0) begin
        cq_doorbells_off = 1;
        for (int i = 0; i < 3; i++)
          submit(make_io(1, OP_FLUSH, 0, 0, 0));
        wait_idle(20000);
        cmd = make_io(1, OP_FLUSH, 0, 0, 0);
        submit(cmd);
        waiting.push_back(cmd);
        repeat (1500) @(posedge clk_core);
        held = "for the head doorbell of full CQ 1";
      end else begin
        be_done_hold = 1;
        chunks = 0;
        for (int i = 0; i < 2; i++) begin
          cmd = make_io(1, OP_WRITE, $urandom_range(3), pick_offset(), pick_list_offset());
          chunks += cmd.nlb + 1;
          submit(cmd);
          waiting.push_back(cmd);
        end
        waited = 0;
        while (be_done_held.size() < chunks) begin
          @(posedge clk_core);
          waited++;
          if (waited > 30000)
            fail($sformatf("%0d of %0d write chunks reached the back end", be_done_held.size(), chunks));
        end
        bme_set(0);
        repeat ($urandom_range(30, 17)) @(posedge clk_core);
        be_release_done();
        repeat (300) @(posedge clk_core);
        held = "for pcie_tx with bus master enable 0";
      end
      foreach (waiting[i])
        if (waiting[i].done)
          fail($sformatf("the CQ entry of cid %h was written before CC.EN was cleared", waiting[i].cid));

      // RDY falls with the entries dropped, and no entry is written
      clear_enable(effective);
      do begin
        reg_read('h1C, value);
        if (value[0] && cycle - effective > 300)
          fail({$sformatf("CSTS.RDY still 1 at cycle %0d, %0d cycles after CC.EN was cleared, ", cycle,
                          cycle - effective),
                $sformatf("with %0d CQ entries waiting %s", waiting.size(), held)});
        if (value[0])
          repeat (50) @(posedge clk_core);
      end while (value[0]);
      $display("- CSTS.RDY read 0 at cycle %0d, %0d cycles after the disable took effect, CQ entries waiting %s", cycle,
               cycle - effective, held);
      nvme_stopped();
      cq_doorbells_off = 0;
      requests = tx_other_count;
      bme_set(1);
      repeat (300) @(posedge clk_core);
      if (tx_other_count != requests)
        fail($sformatf("%0d memory requests sent after CSTS.RDY fell with CQ entries dropped",
                       tx_other_count - requests));
    end

    nvme_start(16, 0);
    setup_io_queue(1, 16, 4, 1, 1);
    for (int i = 0; i < 6; i++)
      submit(make_io(1, i % 2 ? OP_READ : OP_WRITE, $urandom_range(7), pick_offset(), pick_list_offset()));
    wait_idle(60000);
    check_counters();
  endtask

  task automatic run_edge_cases();
    bit [31:0] value;
    nfe_cmd cmd;
    int reads_peak;
    power_up(1);
    nvme_start(16, 1, 16, 32);
    cpld_unasked_ok = 1;

    // an MRd longer than two dwords is dropped and counted
    bar_post(5, 'h00, 3, 0);
    bar_post(6, 'h08, 4, 1);
    errors_expected += 2;
    repeat (300) @(posedge clk_core);
    if (cpld_unasked != 0)
      miss($sformatf("MRds of Length 3 and 4 were answered with %0d CplDs", cpld_unasked));
    ring_read(8'h05, value);
    if (value != errors_expected)
      miss($sformatf("ERRORS is %0d after two MRds above Length 2, expected %0d", value, errors_expected));
    errors_expected = value;

    // a fifth outstanding read is dropped, also when pcie_tx was idle before it was held
    cpld_unasked = 0;
    tx_stall = 1;
    repeat (4) @(posedge clk_core);
    bar_post(0, 'h00, 1, 0);
    bar_post(1, 'h04, 1, 0);
    bar_post(2, 'h08, 1, 1);
    bar_post(3, 'h14, 1, 0);
    bar_post(4, 'h1C, 1, 0);
    errors_expected++;
    repeat (300) @(posedge clk_core);
    tx_stall = 0;
    bar_expect(0, 32'h1401_00FF);
    bar_expect(1, 32'h0000_0020);
    bar_expect(2, 32'h0001_0400);
    bar_expect(3, 32'h0046_0001);
    repeat (100) @(posedge clk_core);
    if (cpld_unasked != 0)
      miss("a fifth outstanding BAR0 read was answered");
    ring_read(8'h05, value);
    if (value != errors_expected)
      miss($sformatf("ERRORS is %0d after a fifth outstanding BAR0 read, expected %0d", value, errors_expected));
    errors_expected = value;

    // shutdown is complete only when the command table is empty
    cmd = make_firmware(0, OP_GET_FEAT, 0, 0, 0, 0);
    cmd.final_hold = 1;
    submit(cmd);
    while (cmd.be_id < 0)
      @(posedge clk_core);
    reg_write('h14, 32'h0046_4001);
    repeat (50) @(posedge clk_core);
    reg_read('h1C, value);
    if (value[3:2] == 2'b10)
      miss($sformatf("CSTS %h reports shutdown complete with a command in the table", value));
    cmd.final_hold = 0;
    wait_idle(60000);
    repeat (20) @(posedge clk_core);
    reg_read('h1C, value);
    if (value[3:2] != 2'b10)
      miss($sformatf("CSTS %h after SHN once the table is empty", value));
    reg_write('h14, 32'h0046_0001);

    // a raised interrupt is held until its acknowledge, also when RDY falls
    irq_hold = 1;
    irq_drop_ok = 1;
    submit(make_firmware(0, OP_GET_FEAT, 0, 0, 0, 0));
    wait_idle(60000);
    while (!pcie_irq_req)
      @(posedge clk_core);
    nvme_stop();
    repeat (20) @(posedge clk_core);
    if (irq_dropped > 0 || !pcie_irq_req)
      miss("pcie_irq_req fell without its acknowledge when CSTS.RDY fell");
    irq_hold = 0;
    irq_drop_ok = 0;
    repeat (100) @(posedge clk_core);

    // a READ chunk aborted before its data, then its slot reused by a WRITE chunk
    nvme_start(16, 1, 16, 32);
    be_latency_min = 3000;
    be_latency_max = 3000;
    submit(make_io(1, OP_READ, 0, 0, 0));
    while (be_rd_list.size() == 0)
      @(posedge clk_core);
    nvme_stop();
    be_latency_min = 4;
    be_latency_max = 60;
    nvme_start(16, 1, 16, 32);
    submit(make_io(2, OP_WRITE, 0, 0, 0));
    for (int waited = 0; model.active.size() > 0 && waited < 5000; waited++)
      @(posedge clk_core);
    if (model.active.size() > 0) begin
      miss("a WRITE chunk never completed in a slot whose READ chunk was aborted without data");
      core_reset(200, 1);
      nvme_start(16, 1, 16, 32);
    end

    // CSTS.RDY falls after CC.EN is cleared once every tag has timed out
    ring_write(8'h07, 32'd400);
    drop_data_reads = 1;
    for (int i = 0; i < 8; i++) begin
      cmd = make_io(1 + i % 4, OP_WRITE, 3, 0, 0);
      cmd.expect_status = SC_TRANSFER;
      submit(cmd);
    end
    repeat (3000) @(posedge clk_core);
    drop_data_reads = 0;
    foreach (model.active[i])
      model.active[i].status_free = 1;
    cc_disabling = 1;
    reg_write('h14, 32'h0046_0000);
    value = 1;
    for (int tries = 0; tries < 100 && value[0]; tries++) begin
      repeat (50) @(posedge clk_core);
      reg_read('h1C, value);
    end
    if (value[0]) begin
      miss("CSTS.RDY stays 1 after CC.EN is cleared with every tag timed out");
      core_reset(200, 1);
    end else begin
      for (int t = 0; t < 256; t++) begin
        host_tag_busy[t] = 0;
        host_tag_dropped[t] = 0;
      end
      model.drop_all();
      for (int q = 0; q < 5; q++)
        model.queue[q].enabled = 0;
      cc_disabling = 0;
    end
    ring_write(8'h07, 32'h0001_0000);
    nvme_start(16, 1, 16, 32);

    // every tag is in use while the host holds its completions back
    host_latency_min = 800;
    host_latency_max = 800;
    for (int q = 1; q <= 4; q++)
      submit(make_io(q, OP_WRITE, 7, 0, 0));
    reads_peak = 0;
    for (int waited = 0; model.active.size() > 0 && waited < 20000; waited++) begin
      @(posedge clk_core);
      if (host_pending.size() > reads_peak)
        reads_peak = host_pending.size();
    end
    host_latency_min = 40;
    host_latency_max = 200;
    if (reads_peak != NUM_TAGS)
      miss($sformatf("%0d host reads outstanding at most with 32 chunks waiting for data, expected %0d", reads_peak,
                     NUM_TAGS));
    wait_idle(60000);

    random_traffic(10, 1);
    wait_idle(60000);
    check_counters();
    if (misses > 0)
      fail($sformatf("%0d rules missed", misses));
  endtask

  // doorbell TLPs on pcie_rx right behind a Length 2 doorbell write

  function automatic tlp_item doorbell_item(int offset, bit [31:0] values[$]);
    tlp_item item;
    item = new();
    item.dw.push_back(32'h4000_0000 | values.size());
    item.dw.push_back({HOST_ID, 8'h00, values.size() == 1 ? 8'h0F : 8'hFF});
    item.dw.push_back(BAR0 + offset);
    foreach (values[i])
      item.dw.push_back(values[i]);
    return item;
  endfunction

  function automatic void place_some(int q, ref nfe_cmd placed[$]);
    nfe_cmd cmd;
    for (int i = $urandom_range(2, 1); i > 0; i--) begin
      cmd = $urandom_range(1) ? make_io(q, OP_FLUSH, 0, 0, 0) : make_io(q, OP_READ, $urandom_range(1), pick_offset(), 0);
      model.place_entry(cmd);
      placed.push_back(cmd);
    end
  endfunction

  task automatic wait_heads_rung();
    bit pending;
    int waited;
    waited = 0;
    do begin
      pending = 0;
      for (int q = 0; q < 5; q++)
        if (model.queue[q].enabled && (model.queue[q].cq_consumed > 0 || cq_doorbell_busy[q]))
          pending = 1;
      if (pending)
        @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail("CQ head doorbells still pending");
    end while (pending);
  endtask

  // kinds: the pair is SQ q tail and CQ q head (0 to 2) or CQ q head and SQ q+1 tail (3, 4),
  // and the TLP behind it rings SQ q tail (0), SQ r tail (1), CQ r head of a full CQ (2),
  // SQ q+1 tail (3) or SQ q tail (4)
  task automatic doorbell_case(int kind, int q, int r);
    nfe_cmd placed[$];
    nfe_cmd waiting;
    bit [31:0] values[$];
    tlp_item pair;
    tlp_item next;
    int pair_sq;
    int next_sq;
    string pair_name;
    string next_name;
    string lost;
    bit done;

    wait_idle(20000);
    wait_heads_rung();
    cq_doorbells_off = 1;

    // CQ r full, with one more entry waiting for its head doorbell
    if (kind == 2) begin
      for (int i = 0; i < model.queue[r].cq_size - 1; i++)
        submit(make_io(r, OP_FLUSH, 0, 0, 0));
      wait_idle(20000);
      waiting = make_io(r, OP_FLUSH, 0, 0, 0);
      submit(waiting);
      repeat (1500) @(posedge clk_core);
      placed.push_back(waiting);
    end

    // the pair
    pair_sq = kind < 3 ? q : q + 1;
    place_some(pair_sq, placed);
    model.queue[pair_sq].sq_tail_rung = model.queue[pair_sq].sq_tail;
    if (kind < 3) begin
      values = '{model.queue[q].sq_tail, model.queue[q].cq_tail};
      pair = doorbell_item('h1000 + 8 * q, values);
      pair_name = $sformatf("SQ %0d tail %0d and CQ %0d head %0d", q, values[0], q, values[1]);
    end else begin
      values = '{model.queue[q].cq_tail, model.queue[q + 1].sq_tail};
      pair = doorbell_item('h1004 + 8 * q, values);
      pair_name = $sformatf("CQ %0d head %0d and SQ %0d tail %0d", q, values[0], q + 1, values[1]);
    end
    pair.doorbell_queue = q;
    pair.doorbell_value = model.queue[q].cq_tail;
    model.queue[q].cq_consumed = 0;
    cq_doorbell_busy[q] = 1;

    // the doorbell behind it
    next_sq = kind == 0 ? q : kind == 1 ? r : kind == 3 ? q + 1 : kind == 4 ? q : -1;
    if (next_sq >= 0) begin
      place_some(next_sq, placed);
      model.queue[next_sq].sq_tail_rung = model.queue[next_sq].sq_tail;
      values = '{model.queue[next_sq].sq_tail};
      next = doorbell_item('h1000 + 8 * next_sq, values);
      next_name = $sformatf("SQ %0d tail %0d", next_sq, values[0]);
    end else begin
      values = '{model.queue[r].cq_tail};
      next = doorbell_item('h1004 + 8 * r, values);
      next.doorbell_queue = r;
      next.doorbell_value = values[0];
      model.queue[r].cq_consumed = 0;
      cq_doorbell_busy[r] = 1;
      next_name = $sformatf("CQ %0d head %0d", r, values[0]);
    end
    rx_queue.push_back(pair);
    rx_queue.push_back(next);

    // every entry rung is fetched and every command completes
    done = 0;
    for (int waited = 0; waited < 8000 && !done; waited++) begin
      @(posedge clk_core);
      done = 1;
      foreach (placed[i])
        if (!placed[i].done)
          done = 0;
    end
    if (next.first_cycle != pair.last_cycle + 1)
      fail($sformatf("doorbell TLP accepted at cycle %0d, not right behind the Length 2 write that ended at %0d",
                     next.first_cycle, pair.last_cycle));
    if (!done) begin
      lost = "";
      for (int s = 0; s < 5; s++)
        if (model.queue[s].fetch_next != model.queue[s].sq_tail_rung)
          lost = {lost, $sformatf(", SQ %0d entries %0d up to tail %0d never fetched", s, model.queue[s].fetch_next,
                                  model.queue[s].sq_tail_rung)};
      if (kind == 2 && !waiting.done)
        lost = {lost, $sformatf(", CQ %0d stays full with cid %h waiting", r, waiting.cid)};
      miss($sformatf("doorbell %s on the cycle after a Length 2 doorbell write of %s was not applied%s", next_name,
                     pair_name, lost));

      // ringing once more recovers
      if (next_sq >= 0)
        reg_write('h1000 + 8 * next_sq, model.queue[next_sq].sq_tail);
      else begin
        next = doorbell_item('h1004 + 8 * r, values);
        next.doorbell_queue = r;
        next.doorbell_value = values[0];
        cq_doorbell_busy[r] = 1;
        rx_queue.push_back(next);
      end
    end
    cq_doorbells_off = 0;
    wait_idle(20000);
  endtask

  task automatic run_doorbells();
    int lost;
    power_up(1);
    nvme_start(8, 0);
    setup_io_queue(1, 16, 16, 1, 1);
    setup_io_queue(2, 16, 16, 2, 1);
    setup_io_queue(3, 16, 4, 3, 1);
    setup_io_queue(4, 16, 16, 4, 1);
    for (int i = 0; i < 8; i++)
      submit(make_io(1 + i % 4, OP_FLUSH, 0, 0, 0));
    wait_idle(20000);

    lost = misses;
    doorbell_case(0, 1, 0);
    doorbell_case(0, 2, 0);
    doorbell_case(0, 4, 0);
    doorbell_case(1, 1, 2);
    doorbell_case(1, 2, 4);
    doorbell_case(1, 4, 1);
    doorbell_case(2, 1, 3);
    doorbell_case(2, 4, 3);
    doorbell_case(3, 1, 0);
    doorbell_case(3, 3, 0);
    doorbell_case(4, 1, 0);
    doorbell_case(4, 2, 0);
    lost = misses - lost;

    random_traffic(10, 0);
    wait_idle(60000);
    check_counters();
    if (lost > 0)
      fail($sformatf("%0d doorbells lost", lost));
  endtask

  // I/O queue deleted and created again with CC.EN at 1

  task automatic queue_control(int q, bit [1:0] enables);
    ring_write(8'h10 + 8 * (q - 1) + 5, {22'h0, enables, 3'h0, 1'b1, 1'b0, 3'(model.queue[q].vector)});
  endtask

  task automatic admin_with_ring(bit [7:0] opcode, int q, output nfe_cmd cmd);
    cmd = make_firmware(0, opcode, 0, 0, 0, 0);
    cmd.cdw10 = {16'(model.queue[q].sq_size - 1), 16'(q)};
    cmd.cdw11 = {16'(q), 16'h0003};
    cmd.final_hold = 1;
    submit(cmd);
    while (cmd.be_id < 0)
      @(posedge clk_core);
  endtask

  task automatic recreate_queue(int q, int sq_size, int cq_size, int commands, bit admin);
    nfe_cmd cmd;
    bit [7:0] base;
    base = 8'h10 + 8 * (q - 1);

    // commands run, every CQ entry consumed and its head rung
    for (int i = 0; i < commands; i++)
      submit(make_io(q, OP_FLUSH, 0, 0, 0));
    wait_idle(20000);
    wait_heads_rung();
    $display("- queue %0d after %0d commands: SQ tail %0d, CQ tail %0d, phase %0d", q, commands, model.queue[q].sq_tail,
             model.queue[q].cq_tail, model.queue[q].phase);

    if (admin) begin
      // as firmware does it: Delete I/O SQ and CQ, then Create I/O CQ and SQ on new memory
      admin_with_ring(OP_DELETE_SQ, q, cmd);
      queue_control(q, 2'b10);
      cmd.final_hold = 0;
      wait_idle(20000);
      admin_with_ring(OP_DELETE_CQ, q, cmd);
      queue_control(q, 2'b00);
      model.queue[q].enabled = 0;
      cmd.final_hold = 0;
      wait_idle(20000);
      model.set_queue(q, sq_size, cq_size, q, 1, $urandom_range(1));
      model.queue[q].enabled = 0;
      admin_with_ring(OP_CREATE_CQ, q, cmd);
      ring_write(base + 2, model.queue[q].cq_base[31:0]);
      ring_write(base + 3, model.queue[q].cq_base[63:32]);
      ring_write(base + 4, {16'(cq_size - 1), 16'(sq_size - 1)});
      queue_control(q, 2'b10);
      cmd.final_hold = 0;
      wait_idle(20000);
      admin_with_ring(OP_CREATE_SQ, q, cmd);
      ring_write(base + 0, model.queue[q].sq_base[31:0]);
      ring_write(base + 1, model.queue[q].sq_base[63:32]);
      queue_control(q, 2'b11);
      cmd.final_hold = 0;
      wait_idle(20000);
    end else begin
      // over the ring alone, on the same memory
      queue_control(q, 2'b00);
      model.queue[q].enabled = 0;
      ring_write(base + 0, model.queue[q].sq_base[31:0]);
      ring_write(base + 1, model.queue[q].sq_base[63:32]);
      ring_write(base + 2, model.queue[q].cq_base[31:0]);
      ring_write(base + 3, model.queue[q].cq_base[63:32]);
      ring_write(base + 4, {16'(cq_size - 1), 16'(sq_size - 1)});
      queue_control(q, 2'b11);
    end
    model.restart_queue(q);

    // entry 0 is fetched and completes at CQ position 0 with phase 1
    cmd = make_io(q, OP_FLUSH, 0, 0, 0);
    submit(cmd);
    wait_idle(20000);
    for (int i = 0; i < 2 * cq_size + 2; i++)
      submit(random_io(q));
    wait_idle(60000);
  endtask

  task automatic run_queue_recreate();
    power_up(1);
    nvme_start(8, 0);
    for (int q = 1; q <= 4; q++)
      setup_io_queue(q, 8, q == 2 ? 3 : 8, q, 1);
    recreate_queue(1, 8, 8, 4, 0);
    recreate_queue(2, 8, 3, 4, 1);
    recreate_queue(3, 8, 8, 11, 0);
    random_traffic(12, 1);
    wait_idle(60000);
    check_counters();
  endtask

  // slow submission fetches against fast data reads on one SQ of 8 entries
  task automatic run_sq_head();
    fetch_latency_min = 200;
    fetch_latency_max = 900;
    host_latency_min = 1;
    host_latency_max = 4;
    be_latency_min = 4;
    be_latency_max = 20;
    power_up(1);
    nvme_start(8, 0);
    setup_io_queue(1, 8, 8, 1, 1);
    for (int i = 0; i < 60; i++) begin
      nfe_cmd cmd;
      case ($urandom_range(2))
        0: cmd = make_io(1, OP_FLUSH, 0, 0, 0);
        1: cmd = make_io(1, OP_READ, $urandom_range(1), pick_offset(), 0);
        default: cmd = make_io(1, OP_WRITE, $urandom_range(1), pick_offset(), 0);
      endcase
      submit(cmd, 0);
      if ($urandom_range(2) != 0 || model.queue[1].outstanding > 3 || i == 59)
        ring_doorbell(1);
    end
    wait_idle(100000);
    check_counters();
  endtask

  // bus master enable dropped during traffic

  task automatic bme_set(bit level);
    @(negedge clk_core);
    pcie_cfg_bus_master_enable = level;
  endtask

  task automatic bme_part_done(string part);
    if (bme_late_windows > 0)
      $display("- %s: memory requests started late in %0d periods of bus master enable low", part, bme_late_windows);
    bme_late_windows = 0;
    bme_shown = 0;
  endtask

  task automatic run_bus_master();
    nfe_cmd cmd;
    int chunks;
    int waited;
    bit toggling;
    bme_miss = 1;
    power_up(1);
    nvme_start(16, 0);
    for (int q = 1; q <= 4; q++)
      setup_io_queue(q, 32, 32, q, 1);

    // writes whose DONEs are released with bus master enable low, and reads rung meanwhile
    for (int round = 0; round < 3; round++) begin
      be_done_hold = 1;
      chunks = 0;
      for (int i = 0; i < 8; i++) begin
        cmd = make_io(1 + i % 4, OP_WRITE, $urandom_range(3), pick_offset(), pick_list_offset());
        chunks += cmd.nlb + 1;
        submit(cmd);
      end
      waited = 0;
      while (be_done_held.size() < chunks) begin
        @(posedge clk_core);
        waited++;
        if (waited > 30000)
          fail($sformatf("%0d of %0d write chunks reached the back end", be_done_held.size(), chunks));
      end
      repeat ($urandom_range(40)) @(posedge clk_core);
      bme_set(0);
      repeat ($urandom_range(30, 17)) @(posedge clk_core);
      be_release_done();
      for (int i = 0; i < 4; i++)
        submit(make_io(1 + i, OP_READ, $urandom_range(3), pick_offset(), 0));
      repeat (1500) @(posedge clk_core);
      bme_set(1);
      wait_idle(30000);
    end
    bme_part_done("writes");

    // random toggling during reads
    toggling = 1;
    fork
      while (toggling) begin
        bme_set(0);
        repeat ($urandom_range(300, 8)) @(negedge clk_core);
        bme_set(1);
        repeat ($urandom_range(300, 20)) @(negedge clk_core);
      end
      begin
        for (int i = 0; i < 40; i++)
          submit(make_io(1 + i % 4, OP_READ, $urandom_range(7), pick_offset(), pick_list_offset()));
        wait_idle(200000);
        toggling = 0;
      end
    join
    bme_set(1);
    bme_part_done("reads");
    random_traffic(10, 1);
    wait_idle(60000);
    check_counters();
    if (misses > 0)
      fail($sformatf("%0d rules missed", misses));
  endtask

  // reads held by bus master enable

  function automatic bit host_reads_open();
    if (host_pending.size() > 0)
      return 1;
    foreach (rx_queue[i])
      if (rx_queue[i].dw[0][28:24] == 5'b01010)
        return 1;
    if (rx_item == null)
      return 0;
    return rx_item.dw[0][28:24] == 5'b01010;
  endfunction

  task automatic wait_data_reads(int count);
    int waited;
    waited = 0;
    while (data_read_count < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail($sformatf("%0d data reads sent, expected %0d", data_read_count, count));
    end
  endtask

  // a BAR0 write takes effect within 32 cycles of its last beat
  task automatic clear_enable(output int effective);
    tlp_item item;
    foreach (model.active[i])
      model.active[i].status_free = 1;
    cc_disabling = 1;
    item = new();
    item.dw = '{32'h4000_0001, {HOST_ID, 8'h00, 8'h0F}, BAR0 + 32'h14, 32'h0046_0000};
    rx_queue.push_back(item);
    while (item.last_cycle < 0)
      @(posedge clk_core);
    effective = item.last_cycle + 32;
  endtask

  // a CSTS read every 50 cycles must see RDY at 0 within 300 cycles once the
  // disable has taken effect and every read sent has ended, and within two
  // timeout epochs of the last read sent
  task automatic wait_rdy_fall(int effective, int epoch, int bme_fall, string waiting);
    bit [31:0] value;
    int since;
    forever begin
      reg_read('h1C, value);
      if (!value[0]) begin
        since = effective > cpl_end_cycle ? effective : cpl_end_cycle;
        $display("- CSTS.RDY read 0 at cycle %0d, %0d cycles after the disable took effect and every read sent ended",
                 cycle, cycle - since);
        break;
      end
      if (!host_reads_open()) begin
        since = effective > cpl_end_cycle ? effective : cpl_end_cycle;
        if (cycle - since > 300)
          fail({$sformatf("CSTS.RDY still 1 at cycle %0d, %0d cycles after CC.EN was cleared and every read ", cycle,
                          cycle - since),
                $sformatf("sent had ended, with bus master enable 0 since cycle %0d and %s waiting for it", bme_fall,
                          waiting)});
      end
      since = effective > read_sent_cycle ? effective : read_sent_cycle;
      if (cycle - since > 2 * epoch)
        fail({$sformatf("CSTS.RDY still 1 at cycle %0d, two timeout epochs of %0d cycles after CC.EN was cleared ",
                        cycle, epoch),
              $sformatf("and the last read was sent (cycle %0d), with bus master enable 0 since cycle %0d",
                        read_sent_cycle, bme_fall)});
      repeat (50) @(posedge clk_core);
    end
  endtask

  // CC.EN cleared while bus master enable is 0 and a read waits for it, first a
  // data read behind the first 512-byte read of six Writes, then a fetch
  task automatic run_disable_held_read();
    int effective;
    int bme_fall;
    int reads;
    int requests;
    string waiting;
    host_latency_min = 100;
    host_latency_max = 300;
    power_up(1);
    ring_write(8'h07, 32'd1500);
    for (int round = 0; round < 2; round++) begin
      nvme_start(16, 0);
      setup_io_queue(1, 32, 32, 1, 1);
      if (round == 0) begin
        reads = data_read_count;
        for (int i = 0; i < 6; i++)
          submit(make_io(1, OP_WRITE, 15, 4 * $urandom_range(1023, 1), pick_list_offset()), 0);
        ring_doorbell(1);
        wait_data_reads(reads + 1);
        bme_set(0);
        waiting = "a data read";
      end else begin
        bme_set(0);
        for (int i = 0; i < 2; i++)
          submit(make_io(1, OP_WRITE, 15, 4 * $urandom_range(1023, 1), pick_list_offset()), 0);
        ring_doorbell(1);
        waiting = "a submission fetch";
      end
      bme_fall = cycle;
      repeat (44) @(posedge clk_core);
      clear_enable(effective);
      wait_rdy_fall(effective, 1500, bme_fall, waiting);
      nvme_stopped();

      // nothing goes out for the dropped commands once the enable returns
      requests = tx_other_count;
      bme_set(1);
      repeat (300) @(posedge clk_core);
      if (tx_other_count != requests)
        fail($sformatf("%0d memory requests sent after CSTS.RDY fell, once bus master enable returned",
                       tx_other_count - requests));
    end

    nvme_start(16, 0);
    setup_io_queue(1, 32, 32, 1, 1);
    for (int i = 0; i < 4; i++)
      submit(make_io(1, i % 2 ? OP_READ : OP_WRITE, $urandom_range(15), pick_offset(), pick_list_offset()));
    wait_idle(60000);
    check_counters();
  endtask

  // MRds held in the output registers of pcie_tx by the link across the
  // disable for more than two timeout epochs, so that their tags time out
  // before they are sent
  task automatic run_disable_held_mrd();
    int reads;
    int effective;
    int stall_start;
    int resume;
    int held;
    bit [31:0] value;
    host_latency_min = 100;
    host_latency_max = 300;
    power_up(1);
    ring_write(8'h07, 32'd1500);
    nvme_start(16, 0);
    setup_io_queue(1, 32, 32, 1, 1);
    reads = data_read_count;
    for (int i = 0; i < 6; i++)
      submit(make_io(1, OP_WRITE, 15, 4 * $urandom_range(1023, 1), pick_list_offset()), 0);
    ring_doorbell(1);
    wait_data_reads(reads + 1);
    tx_stall = 1;
    @(posedge clk_core);
    stall_start = cycle;
    repeat (20) @(posedge clk_core);
    if (!(pcie_tx_valid && pcie_tx_sop && pcie_tx_data[31:24] inside {8'h00, 8'h20}))
      fail($sformatf("no MRd waits on pcie_tx after pcie_tx_ready fell (valid %b, sop %b, DW0 %h)", pcie_tx_valid,
                     pcie_tx_sop, pcie_tx_data[31:0]));
    clear_enable(effective);

    // RDY is read on the ring, which does not wait for pcie_tx
    resume = stall_start + 2 * 1500 + 600;
    while (cycle < resume) begin
      ring_read(8'h01, value);
      if (!value[2] && !model.disabled) begin
        model.disabled = 1;
        rdy_low_cycle = cycle;
        $display("- ring STATUS read CSTS.RDY 0 at cycle %0d, pcie_tx_ready 0 since cycle %0d", cycle, stall_start);
      end
    end
    tx_stall = 0;
    repeat (20) @(posedge clk_core);

    // the MRds sent now had timed out while they waited
    held = 0;
    foreach (host_pending[i])
      if (host_pending[i].issued >= resume) begin
        host_pending[i].stale = 1;
        held++;
      end
    if (held == 0)
      fail("no MRd left pcie_tx after pcie_tx_ready returned");
    timeouts_expected += held;
    $display("- %0d MRds held on pcie_tx from cycle %0d to %0d", held, stall_start, resume);

    do begin
      reg_read('h1C, value);
      if (value[0] && cycle - resume > 300)
        fail($sformatf("CSTS.RDY still 1 at cycle %0d, %0d cycles after the held MRds were sent", cycle,
                       cycle - resume));
    end while (value[0]);
    foreach (host_pending[i])
      if (!host_pending[i].stale)
        fail("CSTS.RDY fell while a host read was still open");
    while (host_reads_open()) begin
      @(posedge clk_core);
      if (cycle - resume > 2000)
        fail("completions of the held MRds still open 2000 cycles after they were sent");
    end
    nvme_stopped();

    // reads after the enable take the tags of the held MRds again
    nvme_start(16, 0);
    setup_io_queue(1, 32, 32, 1, 1);
    for (int i = 0; i < 6; i++)
      submit(make_io(1, i % 2 ? OP_READ : OP_WRITE, 15, pick_offset(), pick_list_offset()));
    wait_idle(60000);
    check_counters();
  endtask

  // a data read kept back at pcie_tx while bus master enable is 0 for three
  // timeout epochs, which must not time out before it is sent
  task automatic run_held_read_timeout();
    int reads;
    nfe_cmd writes[$];
    host_latency_min = 100;
    host_latency_max = 300;
    power_up(1);
    ring_write(8'h07, 32'd1500);
    nvme_start(16, 0);
    setup_io_queue(1, 32, 32, 1, 1);
    reads = data_read_count;
    for (int i = 0; i < 4; i++) begin
      writes.push_back(make_io(1, OP_WRITE, 15, pick_offset(), pick_list_offset()));
      submit(writes[i]);
    end
    wait_data_reads(reads + 3);
    tx_stall = 1;
    repeat ($urandom_range(100, 20)) @(posedge clk_core);
    bme_set(0);
    tx_stall = 0;
    repeat (5000) @(posedge clk_core);
    bme_set(1);
    wait_idle(60000);
    foreach (writes[i])
      for (int word = 0; word < 128 * (writes[i].nlb + 1); word++)
        if (model.flash_word(writes[i].slba + word / 128, word % 128) != writes[i].data[word])
          fail($sformatf("cid %h completed, but LBA %0d never reached the back end", writes[i].cid,
                         writes[i].slba + word / 128));
    check_counters();
  endtask

  // BAR0 reads with partial byte enables

  task automatic bar_expect_enabled(int tag, bit [31:0] expected, bit [31:0] expected_hi);
    bit [31:0] value;
    bit [31:0] value_hi;
    bit [31:0] mask;
    bit [31:0] mask_hi;
    int offset;
    int length;
    offset = bar_offset[tag];
    length = bar_length[tag];
    for (int b = 0; b < 4; b++) begin
      mask[8 * b +: 8] = {8{bar_first_enables[tag][b]}};
      mask_hi[8 * b +: 8] = {8{bar_last_enables[tag][b]}};
    end
    bar_wait(tag, value, value_hi);
    if ((value & mask) != (expected & mask) || (length == 2 && (value_hi & mask_hi) != (expected_hi & mask_hi)))
      fail($sformatf("BAR0 read of %h (Length %0d, byte enables %b %b) returned %h_%h, expected %h_%h", offset, length,
                     bar_last_enables[tag], bar_first_enables[tag], value_hi, value, expected_hi, expected));
  endtask

  task automatic run_bar0_enables();
    bit [3:0] firsts[$];
    bit [3:0] lasts[$];
    int wrong;
    firsts = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100, 4'b0111, 4'b1110, 4'b1001, 4'b1111,
               4'b0000};
    lasts = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100, 4'b0111, 4'b1110, 4'b1001, 4'b1111};
    cpld_fields_miss = 1;
    wrong = misses;
    power_up(1);
    reg_write('h0C, 32'h0000_0015);
    reg_write64('h30, 64'h0000_0007_1234_5000);

    // Length 1 at VS with each first byte enable pattern
    foreach (firsts[i]) begin
      bar_post(0, 'h08, 1, i % 2, firsts[i]);
      bar_expect_enabled(0, 32'h0001_0400, 0);
    end

    // Length 2 at VS and INTMS with each last byte enable pattern, then with partial first ones
    foreach (lasts[i]) begin
      bar_post(0, 'h08, 2, i % 2, 4'b1111, lasts[i]);
      bar_expect_enabled(0, 32'h0001_0400, 32'h0000_0015);
    end
    foreach (firsts[i])
      if (firsts[i] != 0) begin
        bar_post(0, 'h08, 2, i % 2, firsts[i], lasts[$urandom_range(lasts.size() - 1)]);
        bar_expect_enabled(0, 32'h0001_0400, 32'h0000_0015);
      end

    // other bits of the lower address
    bar_post(0, 'h34, 1, 0, 4'b1100);
    bar_expect_enabled(0, 32'h0000_0007, 0);
    bar_post(0, 'h30, 2, 1, 4'b1110, 4'b0011);
    bar_expect_enabled(0, 32'h1234_5000, 32'h0000_0007);
    bar_post(0, 'h28, 2, 0, 4'b1000, 4'b0001);
    bar_expect_enabled(0, 32'h0, 32'h0);

    wrong = misses - wrong;

    // full enables as every other run uses them
    reg_write('h10, 32'h0000_0015);
    nvme_start(8, 1, 8, 16);
    random_traffic(10, 1);
    wait_idle(60000);
    check_counters();
    if (wrong > 0)
      fail($sformatf("%0d BAR0 completions with a wrong byte count or lower address", wrong));
  endtask

  // settled credit count, read over the ring once the back end holds no work
  task automatic settled_credits(output int credits);
    bit [31:0] value;
    int waited;
    waited = 0;
    while (!be_idle() || be_credit_due > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail("back end never went idle");
    end
    repeat (16) @(posedge clk_core);
    ring_read(8'h01, value);
    credits = value[13:8];
  endtask

  // rst_sd_n right after the first WRITE of an SD write, which the back end then aborts
  task automatic run_sd_abort_credits();
    int status;
    bit aborted;
    int credits;
    be_capacity = 40;
    power_up(0);
    sd_command(1, model.alloc_lba(4), 3, status, aborted);
    if (status != 0)
      fail($sformatf("SD write status %0d", status));
    settled_credits(credits);
    if (credits != be_capacity)
      fail($sformatf("STATUS credits %0d after an SD write, expected %0d", credits, be_capacity));
    for (int round = 1; round <= 6; round++) begin
      int writes;
      int aborted_writes;
      writes = be_write_count;
      aborted_writes = be_aborted_writes;
      fork
        sd_command(1, model.alloc_lba(4), 3, status, aborted);
        begin
          while (be_write_count == writes)
            @(posedge clk_core);
          #($urandom_range(5) + 0.37);
          sd_abort = 1;
          rst_sd_n = 0;
          #(40 + $urandom_range(40));
          rst_sd_n = 1;
        end
      join
      if (!aborted)
        fail("SD write not aborted by rst_sd_n");
      settled_credits(credits);
      if (be_aborted_writes == aborted_writes)
        fail($sformatf("abort %0d came after the DONE of the first WRITE", round));
      if (credits != be_capacity)
        fail($sformatf("STATUS credits %0d after SD abort %0d of a WRITE already at the back end, expected %0d", credits,
                       round, be_capacity));
    end
  endtask

  // 512-byte MWr of read data while write data comes back in 64-byte
  // completions into write buffers at any dword offset
  task automatic run_tx_stream();
    pcie_cfg_max_payload = 2;
    pcie_cfg_max_read_request = 0;
    split_mode = 3;
    host_latency_min = 1;
    host_latency_max = 133;
    power_up(1);
    nvme_start(16, 0);
    for (int q = 1; q <= 4; q++)
      setup_io_queue(q, 64, 64, q, 1);
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 8; i++) begin
        submit(make_io(1 + i % 2, OP_READ, 7, 0, 0));
        submit(make_io(3 + i % 2, OP_WRITE, 7, pick_offset(), pick_list_offset()));
      end
      wait_idle(60000);
    end
    check_counters();
  endtask

  // slot data to the back end, with the host answering every read at once
  task automatic run_write_stream();
    host_latency_min = 1;
    host_latency_max = 4;
    power_up(1);
    nvme_start(16, 1, 16, 32);
    for (int i = 0; i < 12; i++)
      submit(make_io(1 + i % 4, OP_WRITE, 7, pick_offset(), pick_list_offset()));
    wait_idle(60000);
    check_counters();
  endtask

  // write data reads that start 4 bytes below a 64-byte boundary, so that the
  // first completion of each carries one dword and all of them meet in one bank
  task automatic run_short_completions();
    int tx_gaps;
    int be_wr_gaps;
    pcie_cfg_max_payload = 2;
    pcie_cfg_max_read_request = 0;
    split_mode = 3;
    host_latency_min = 10;
    host_latency_max = 90;
    be_latency_min = 1;
    be_latency_max = 40;
    be_capacity = 63;
    power_up(1);
    nvme_start(16, 0);
    for (int q = 1; q <= 4; q++)
      setup_io_queue(q, 64, 64, q, 1);
    tx_gaps = tx_gap_count;
    be_wr_gaps = be_wr_gap_count;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) begin
        submit(make_io(1 + i % 2, OP_READ, $urandom_range(15, 9), 4 * $urandom_range(1023), pick_list_offset()));
        submit(make_io(3 + i % 2, OP_WRITE, $urandom_range(15, 9), 64 * $urandom_range(63) + 'h3C,
                       pick_list_offset()));
      end
      wait_idle(60000);
    end
    if (tx_gap_count > tx_gaps || be_wr_gap_count > be_wr_gaps)
      $display("- short_completions: valid low inside a unit for %0d cycles on pcie_tx and %0d on be_wr",
               tx_gap_count - tx_gaps, be_wr_gap_count - be_wr_gaps);
    check_counters();
  endtask

  // firmware data of 1, 9 or 25 beats ends a slot transfer on bank 0, where
  // the next one starts, while the first completion of each Write read is one
  // dword in bank 0 of its slot
  task automatic run_xfer_boundaries();
    int sizes[3] = '{16, 144, 400};
    pcie_cfg_max_payload = 2;
    pcie_cfg_max_read_request = 0;
    split_mode = 3;
    host_latency_min = 10;
    host_latency_max = 90;
    be_latency_min = 1;
    be_latency_max = 12;
    be_capacity = 63;
    power_up(1);
    nvme_start(16, 0);
    for (int q = 1; q <= 4; q++)
      setup_io_queue(q, 64, 64, q, 1);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        int size;
        size = sizes[(round + i) % 3];
        submit(make_firmware(0, OP_FW_DL, size * $urandom_range(6, 3), 0, 64 * $urandom_range(63) + 'h3C, size));
        submit(make_io(3 + i % 2, OP_WRITE, $urandom_range(15, 9), 64 * $urandom_range(63) + 'h3C,
                       pick_list_offset()));
        submit(make_io(1 + i % 2, OP_READ, $urandom_range(7, 1), 4 * $urandom_range(1023), pick_list_offset()));
      end
      wait_idle(60000);
    end
    check_counters();
  endtask

  // firmware data from the host in slot transfers of 1 to 32 beats, which the
  // back end holds for 20 to 200 cycles at one of their last four beats,
  // while Reads leave in MWrs of 512 bytes
  task automatic run_transfer_end_hold();
    int tx_gaps;
    pcie_cfg_max_payload = 2;
    host_latency_min = 10;
    host_latency_max = 90;
    be_capacity = 63;
    be_end_hold_min = 20;
    be_end_hold_max = 200;
    power_up(1);
    nvme_start(16, 0);
    for (int q = 1; q <= 4; q++)
      setup_io_queue(q, 64, 64, q, 1);
    be_end_holds = '{default: 0};
    be_end_place = 2;
    tx_gaps = tx_gap_count;
    for (int round = 0; round < 3; round++) begin
      nfe_cmd firmware[$];

      // every firmware command at the back end before the Reads, so that a
      // transfer of another one is announced while the end of one is held
      for (int i = 0; i < 6; i++) begin
        firmware.push_back(make_firmware(2, OP_DSM, 4 * $urandom_range(512, 128), 0, pick_offset(), 0));
        submit(firmware[i]);
      end
      foreach (firmware[i])
        while (firmware[i].be_id < 0)
          @(posedge clk_core);
      for (int i = 0; i < 12; i++)
        submit(make_io(1, OP_READ, $urandom_range(15, 7), 0, pick_list_offset()));
      wait_idle(60000);
    end
    $display("- transfer_end_hold: holds of transfers ending in banks 0 to 3: %0d %0d %0d %0d at cycle %0d",
             be_end_holds[0], be_end_holds[1], be_end_holds[2], be_end_holds[3], cycle);
    if (tx_gap_count > tx_gaps)
      miss($sformatf("transfer_end_hold: pcie_tx_valid low inside a TLP for %0d cycles", tx_gap_count - tx_gaps));
    for (int b = 0; b < 4; b++)
      if (be_end_holds[b] < 3)
        fail($sformatf("only %0d slot transfers ending in bank %0d were held", be_end_holds[b], b));
    check_counters();
  endtask

  task automatic run_admin_stream();
    power_up(1);
    nvme_start(16, 0);
    for (int i = 0; i < 8; i++)
      submit(i % 2 ? random_admin() : make_firmware(0, OP_GET_FEAT, 0, 0, 0, 0));
    wait_idle(60000);
    check_counters();
  endtask

  // every status op for ids that hold no command, with the controller enabled
  // and idle. Reads only, so that the ids last held PRPs of data to the host.
  task automatic run_stray_status();
    string names[4] = '{"DONE", "FINAL", "XFER", "ABORTED"};
    int ids[$];
    power_up(1);
    nvme_start(16, 1, 8, 32);
    for (int i = 0; i < 8; i++)
      submit(make_io(1 + i % 4, OP_READ, $urandom_range(7), pick_offset(), pick_list_offset()));
    wait_idle(60000);
    check_counters();
    ids = '{28, be_chunk_id, 0, 63, 65, 127};
    foreach (ids[i])
      for (int kind = 0; kind < 5; kind++) begin
        bit [1:0] op;
        bit [63:0] data;
        case (kind)
          0: begin op = 2; data = {32'h0, 16'd512, 15'h0, 1'b1}; end
          1: begin op = 2; data = {32'd64, 16'd4, 15'h0, 1'b0}; end
          2: begin op = 0; data = 64'h0; end
          3: begin op = 1; data = {32'h1234_5678, 32'h0}; end
          default: begin op = 3; data = 64'h0; end
        endcase
        stray_status = $sformatf("be_sts %s (data %h) for id %0d, which holds no command", names[op], data, ids[i]);
        be_post(op, ids[i], 0, data, 0, 0);
        repeat (300) @(posedge clk_core);
        if (be_sts_list.size() > 0)
          fail($sformatf("%s never accepted", stray_status));
        stray_status = "";
      end
    check_counters();
    for (int i = 0; i < 8; i++)
      submit(make_io(1 + i % 4, OP_READ, $urandom_range(7), pick_offset(), pick_list_offset()));
    wait_idle(60000);
    check_counters();
  endtask

  // Writes and Reads whose chunks cross the carries between the lower
  // (bits 20:0), middle (41:21) and upper (63:42) parts of the LBA
  task automatic run_lba_carries();
    longint starts[$];
    longint upper;
    longint middle;
    power_up(1);
    nvme_start(16, 1, 16, 32);
    starts = '{64'h0000_0000_001F_FFFD, 64'h0000_01FF_FFFF_FFFD, 64'h0000_03FF_FFFF_FFFD,
               64'h3FFF_FFFF_FFFF_FFFD, 64'h0000_03FF_FFFF_FFF8, 64'h0000_0000_001F_FFF8};
    for (int i = 0; i < 4; i++) begin
      upper = $urandom_range(20'hF_FFFF);
      middle = i % 2 ? 64'h1F_FFFF : $urandom_range(21'h1F_FFFF);
      starts.push_back((upper << 42) | (middle << 21) | 64'h1F_FFFC + $urandom_range(3));
    end
    foreach (starts[i]) begin
      $display("Write and Read of 8 blocks at LBA %h", starts[i]);
      submit(make_io(1 + i % 4, OP_WRITE, 7, pick_offset(), 0, starts[i]));
      wait_idle(20000);
      submit(make_io(1 + (i + 1) % 4, OP_READ, 7, pick_offset(), 0, starts[i]));
      wait_idle(20000);
    end
    check_counters();
  endtask

  // SD writes and reads of four blocks whose LBAs carry out of bits 15, 23
  // and 27
  task automatic run_sd_lba_carries();
    int status;
    bit aborted;
    int starts[3] = '{32'h0000_FFFE, 32'h00FF_FFFD, 32'h0FFF_FFFD};
    power_up(0);
    foreach (starts[i]) begin
      $display("SD write and read of 4 blocks at LBA %h", starts[i]);
      sd_command(1, starts[i], 3, status, aborted);
      if (aborted || status != 0)
        fail($sformatf("SD write at LBA %h: status %0d", starts[i], status));
      sd_command(0, starts[i], 3, status, aborted);
      if (aborted || status != 0)
        fail($sformatf("SD read at LBA %h: status %0d", starts[i], status));
    end
  endtask

  // two I/O submission queues of 128 entries whose second page starts where
  // every address bit from 12 up to bit 40, and up to bit 63, carries. Entries
  // are rung 32 at a time from head 2, so that fetches of four entries cross
  // into that page (entries 62 to 65) as well as start on it.
  task automatic run_queue_carries();
    longint bases[2] = '{64'h0000_00FF_FFFF_F000, 64'h7FFF_FFFF_FFFF_F000};
    longint low_page;
    longint high_page;
    power_up(1);
    nvme_start(16, 0);
    foreach (bases[i]) begin
      low_page = model.next_low_page;
      high_page = model.next_high_page;
      model.next_low_page = bases[i] >>> 12;
      model.next_high_page = bases[i] >>> 12;
      setup_io_queue(1 + i, 128, 32, 1 + i, 1);
      model.next_low_page = low_page;
      model.next_high_page = high_page;
      if (model.queue[1 + i].sq_base != bases[i])
        fail($sformatf("SQ %0d placed at %h", 1 + i, model.queue[1 + i].sq_base));
    end
    for (int i = 0; i < 4; i++)
      submit(make_io(1 + i % 2, OP_READ, 0, pick_offset(), 0));
    wait_idle(20000);
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 32; i++)
        submit(make_io(1 + i % 2, i % 4 < 2 ? OP_READ : OP_WRITE, $urandom_range(1), pick_offset(), 0), 0);
      ring_doorbell(1);
      ring_doorbell(2);
      wait_idle(20000);
    end
    check_counters();
  endtask

  // a Write whose chunk 0 read fails late, after chunk 1 was sent, and whose
  // chunk 1 DONE carries a status after that failure
  task automatic run_done_status();
    nfe_cmd cmd;
    host_latency_min = 2;
    host_latency_max = 6;
    power_up(1);
    nvme_start(16, 1, 16, 32);
    for (int i = 0; i < 5; i++) begin
      cmd = make_io(1 + i % 4, OP_WRITE, 1, 0, 0);
      cmd.fault = FAULT_CA;
      cmd.fault_offset = 4 * $urandom_range(127);
      cmd.late_offset = cmd.fault_offset;
      cmd.late_cycles = 150 + 50 * i;
      cmd.chunk_error = 1;
      cmd.chunk_error_status = 11'h1B6;
      cmd.done_after = 700;
      cmd.expect_status = SC_TRANSFER;
      $display("Write of two chunks: chunk 0 read answered CA %0d cycles late, chunk 1 DONE with status 1b6h %0d cycles after its WRITE",
               cmd.late_cycles, cmd.done_after);
      submit(cmd);
      wait_idle(20000);
      if (cmd.chunk_status != 11'h1B6)
        fail($sformatf("cid %h: chunk 1 never answered DONE with status 1b6h", cmd.cid));
    end
    check_counters();
  endtask

  // rst_core_n at every moment of a ring read of ID
  task automatic run_core_reset_ring();
    ring_req request;
    power_up(1);
    ring_other(2);
    ring_expect(8'h00, 32'h4E46_4531);
    for (int step = 0; step < 240; step++) begin
      real after;
      real wait_ns;
      after = 2.5 * step + 0.37;
      request = ring_post(0, 8'h00, 0);
      while (request.start < 0)
        #0.25;
      wait_ns = request.start + after - $realtime;
      if (wait_ns > 0)
        #(wait_ns);
      rst_core_n = 0;
      #(160.37);
      rst_core_n = 1;
      ring_wait(request);
      if (request.lost || !(request.status == 8'h02 || (request.status == 8'h01 && request.rdata == 32'h4E46_4531)))
        fail($sformatf("ring read of ID returned status %h with %h, rst_core_n asserted %0.2f ns after its first byte (expected 02, or 01 with 4E464531)",
                       request.status, request.rdata, after));
      repeat (30) @(posedge clk_core);
    end
    ring_expect(8'h00, 32'h4E46_4531);
  endtask

  // rst_core_n close behind the DONE of a failed SD write block
  task automatic run_core_reset_sd_response();
    int status;
    bit aborted;
    power_up(0);
    for (int step = 0; step < 40; step++) begin
      longint address;
      int dones;
      real after;
      after = 30.37 + 1.5 * step;
      address = model.alloc_lba(1);
      dones = be_sts_done_taken;
      fork
        sd_command(1, address, 0, status, aborted);
        begin
          real wait_ns;
          while (!model.lba_owner.exists(address))
            @(posedge clk_core);
          model.lba_owner[address].chunk_error = 0;
          model.lba_owner[address].chunk_error_status = SC_MEDIA;
          while (be_sts_done_taken == dones)
            @(posedge clk_core);
          wait_ns = be_sts_done_time + after - $realtime;
          if (wait_ns > 0)
            #(wait_ns);
          rst_core_n = 0;
          #(160.37);
          rst_core_n = 1;
          core_state_reset(0);
          #300;
          sd_abort = 1;
        end
      join
      if (status != -1 && status != 1)
        fail($sformatf("sd_resp status %0d for an SD write whose block answered DONE with status %h, rst_core_n asserted %0.2f ns after that DONE",
                       status, SC_MEDIA, after));
      repeat (20) @(posedge clk_sd);
    end
    address_check_sd();
  endtask

  // rst_core_n during SD read data. Words that leave on sd_rdata around the
  // reset are still checked against the flash.
  task automatic run_core_reset_sd_data();
    int status;
    bit aborted;
    power_up(0);
    for (int step = 0; step < 24; step++) begin
      longint address;
      int position;
      address = model.alloc_lba(1);
      position = 2 + 5 * step;
      fork
        sd_command(0, address, 0, status, aborted);
        begin
          int words;
          words = 0;
          while (words < position) begin
            @(posedge clk_sd);
            if (sd_rdata_valid && sd_rdata_ready)
              words++;
          end
          #(0.37 + 3.3 * (step % 3));
          rst_core_n = 0;
          #40;
          sd_abort = 1;
          #(120.37);
          rst_core_n = 1;
          core_state_reset(0);
        end
      join
      repeat (40) @(posedge clk_sd);
    end
    address_check_sd();
  endtask

  // a run is a chain of parts, each with its own time limit. Every part
  // after the first starts from the bench's declared state: the port resets
  // clear what the host, back end, SD and ring models hold, and the knobs,
  // the reference model and the per-run tallies are set back to their start
  // values. Misses of the part before end the run there, so that no part is
  // judged on another one's traffic.

  string part_name = "";
  int part_limit_us = 0;
  realtime part_deadline;
  int limit_override = 0;

  task automatic bench_defaults();
    repeat (200) @(posedge clk_core);
    if (model.irq_overdue(0) != "")
      fail(model.irq_overdue(0));
    // a missed rule is counted over the whole run, which ends on BENCH FAIL
    if (misses > 0)
      $display("- %0d rules missed up to the end of part %s", misses, part_name);

    // port resets, with the ring driver emptied
    #0.37;
    rst_core_n = 0;
    rst_sd_n = 0;
    rst_ring_n = 0;
    sd_abort = 1;
    ring_queue.delete();
    ring_current = null;
    repeat (6) @(posedge clk_ring);
    ring_queue.delete();
    ring_current = null;
    ring_gap = 0;

    // knobs
    host_latency_min = 40;
    host_latency_max = 200;
    split_mode = 0;
    interleave = 1;
    tx_drops = 0;
    tx_stall = 0;
    rx_gaps = 0;
    be_drops = 0;
    be_gaps = 0;
    be_end_hold_min = 0;
    be_end_hold_max = 0;
    sd_drops = 0;
    sd_gaps = 0;
    be_latency_min = 4;
    be_latency_max = 60;
    be_done_delay_max = 4;
    be_capacity = 32;
    irq_ack_delay = 20;
    cq_doorbell_rate = 2;
    cq_doorbell_batch = 1;
    sq_doorbell_batch = 1;
    host_queue_depth = 0;
    completion_lead_tenths = 0;
    errors_expected = 0;
    timeouts_expected = 0;
    for (int q = 0; q < 5; q++)
      fetch_fault[q] = FAULT_NONE;
    drop_data_reads = 0;
    drop_tags = 0;
    cc_disabling = 0;
    fetch_latency_min = 0;
    fetch_latency_max = 0;
    stray_status = "";
    pair_doorbells = 0;
    cq_doorbells_off = 0;
    be_abort_keeps_reads = 0;
    be_done_hold = 0;
    cpld_unasked_ok = 0;
    cpld_fields_miss = 0;
    bme_miss = 0;
    irq_hold = 0;
    irq_drop_ok = 0;
    pcie_cfg_max_payload = 1;
    pcie_cfg_max_read_request = 2;
    pcie_cfg_bus_master_enable = 1;
    mode_nvme = 1;
    nvme_latched = 1;

    // per-run tallies and model state
    cpld_unasked = 0;
    irq_dropped = 0;
    bme_shown = 0;
    bme_missed_fall = -1;
    bme_late_windows = 0;
    written_lba.delete();
    written_nlb.delete();
    be_reset();
    host_pending.delete();
    for (int t = 0; t < 256; t++) begin
      host_tag_busy[t] = 0;
      host_tag_dropped[t] = 0;
    end
    rx_queue.delete();
    model = new();
    model.cycle = cycle;
    rst_ring_n = 1;
    rst_sd_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    repeat (20) @(posedge clk_core);
  endtask

  task automatic part(string name, int limit_us);
    if (part_name != "")
      bench_defaults();
    part_name = name;
    part_limit_us = limit_override > 0 ? limit_override : limit_us;
    part_deadline = $realtime + part_limit_us * 1000.0;
    $display("- part %s at %0t", name, $time);
  endtask

  // each run starts from a block of its own, so that Verilator builds a
  // function for each run instead of one for all of them, which took the
  // C++ compiler most of an hour
  bit bench_started;

  // watchdog and test selection

  initial begin
    int seed;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7919 + test_name.len()));
    void'($value$plusargs("limit_us=%d", limit_override));
    misses = 0;
    tx_gap_count = 0;
    be_wr_gap_count = 0;
    sq_head_early_count = 0;
    part_deadline = 1.0e15;
    fork
      forever begin
        #1000;
        if ($realtime > part_deadline)
          fail($sformatf("watchdog: %s still running after %0d us", part_name, part_limit_us));
      end
    join_none
    if (!(test_name == "workload" || test_name == "nvme_random" || test_name == "sd_mode" || test_name == "ring" || test_name == "errors" || test_name == "firmware" || test_name == "reset_each" || test_name == "reset_min" || test_name == "ready_drops" || test_name == "bar0" || test_name == "disable" || test_name == "edge_cases"))
      fail($sformatf("unknown test %s", test_name));
    bench_started = 1;
  end

  task automatic bench_end();
    repeat (200) @(posedge clk_core);
    if (model.irq_overdue(0) != "")
      fail(model.irq_overdue(0));
    if (sq_head_early_count > 0)
      $display("- %0d CQ entries reported an SQ head past entries whose fetch data had not arrived",
               sq_head_early_count);
    if (tx_gap_count > 0 || be_wr_gap_count > 0)
      $display("- %0d cycles with pcie_tx_valid low inside a TLP, %0d with be_wr_valid low inside a slot transfer",
               tx_gap_count, be_wr_gap_count);
    if (misses > 0)
      fail($sformatf("%0d rules missed", misses));
    $display("%0d commands, %0d MWr with %0d data dwords, %0d back-end transfers, %0d aborts at %0t", model.serial,
             tx_mwr_count, model.host_writes, be_done_count, be_aborts, $time);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      part("workload", 800);
      run_workload();
      part("tx_stream", 1200);
      run_tx_stream();
      part("write_stream", 1200);
      run_write_stream();
      part("short_completions", 1200);
      run_short_completions();
      part("mixed_spec", 1200);
      run_mixed_spec();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "nvme_random") begin
      part("nvme_random", 1200);
      run_nvme_random();
      part("sq_head", 1200);
      run_sq_head();
      part("bus_master", 1200);
      run_bus_master();
      part("held_read_timeout", 1200);
      run_held_read_timeout();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "sd_mode") begin
      part("sd_mode", 600);
      run_sd_mode();
      part("sd_abort_credits", 1200);
      run_sd_abort_credits();
      part("core_reset_sd_response", 1200);
      run_core_reset_sd_response();
      part("sd_lba_carries", 1200);
      run_sd_lba_carries();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "ring") begin
      part("ring", 600);
      run_ring();
      part("core_reset_ring", 1200);
      run_core_reset_ring();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "errors") begin
      part("errors", 1600);
      run_errors();
      part("done_status", 1200);
      run_done_status();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "firmware") begin
      part("firmware", 1200);
      run_firmware();
      part("stray_status", 1200);
      run_stray_status();
      part("xfer_boundaries", 1200);
      run_xfer_boundaries();
      part("lba_carries", 1200);
      run_lba_carries();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_each") begin
      part("reset_each", 1200);
      run_reset_each();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_min") begin
      part("reset_min", 1600);
      run_reset_min();
      part("core_reset_sd_data", 1200);
      run_core_reset_sd_data();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "ready_drops") begin
      part("ready_drops", 1200);
      run_ready_drops();
      part("admin_stream", 1200);
      run_admin_stream();
      part("transfer_end_hold", 1200);
      run_transfer_end_hold();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "bar0") begin
      part("bar0", 1200);
      run_bar0();
      part("bar0_enables", 1200);
      run_bar0_enables();
      part("doorbells", 1200);
      run_doorbells();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "disable") begin
      part("disable", 1200);
      run_disable();
      part("queue_recreate", 1200);
      run_queue_recreate();
      part("disable_held_read", 1200);
      run_disable_held_read();
      part("disable_held_mrd", 1200);
      run_disable_held_mrd();
      part("disable_cq_drop", 1200);
      run_disable_cq_drop();
      bench_end();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "edge_cases") begin
      part("edge_cases", 1200);
      run_edge_cases();
      part("queue_carries", 1200);
      run_queue_carries();
      bench_end();
    end
  end

endmodule
