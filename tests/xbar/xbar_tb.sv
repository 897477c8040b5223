module xbar_tb;
  reg clk = 0;
  reg rst_n = 0;
  always #1 clk = ~clk;

  reg w0_valid = 0;
  reg [1:0] w0_bank = 0;
  reg [7:0] w0_row = 0;
  reg r0_req_valid = 0;
  reg [4:0] r0_req_slot = 0;
  reg [4:0] r0_req_beat = 0;
  reg [5:0] r0_req_count = 0;
  wire r0_req_ready, r0_valid, r0_last;
  reg r0_ready = 1;
  wire [127:0] r0_data;
  reg r1_req_valid = 0;
  reg [4:0] r1_req_slot = 0;
  reg [5:0] r1_req_count = 0;
  wire r1_req_ready, r1_valid, r1_last;
  reg r1_ready = 1;
  wire [127:0] r1_data;
  reg fill_set_valid = 0;
  reg [4:0] fill_set_slot = 0;

  stage_xbar dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .nvme_mode(1'b1),
    .w0_valid(w0_valid), .w0_write(1'b1), .w0_bank(w0_bank), .w0_row(w0_row), .w0_mask(4'hf),
    .w0_data(128'd0), .w0_done(1'b0), .w0_tag(6'd0), .w0_err(1'b0), .w0_age(3'd1),
    .w0_end_valid(), .w0_end_tag(), .w0_end_err(), .sdw_done(), .sdw_done_slot(),
    .w1_valid(1'b0), .w1_ready(), .w1_slot(5'd0), .w1_beat(5'd0), .w1_last(1'b0), .w1_data(128'd0),
    .w1_done(), .w1_done_slot(),
    .r0_req_valid(r0_req_valid), .r0_req_ready(r0_req_ready), .r0_req_slot(r0_req_slot),
    .r0_req_beat(r0_req_beat), .r0_req_count(r0_req_count), .r0_valid(r0_valid), .r0_ready(r0_ready),
    .r0_data(r0_data), .r0_last(r0_last),
    .sdr_req_valid(1'b0), .sdr_req_ready(), .sdr_req_slot(5'd0), .sdr_valid(), .sdr_ready(1'b0),
    .sdr_data(), .sdr_last(),
    .r1_req_valid(r1_req_valid), .r1_req_ready(r1_req_ready), .r1_req_slot(r1_req_slot),
    .r1_req_count(r1_req_count), .r1_valid(r1_valid), .r1_ready(r1_ready), .r1_data(r1_data), .r1_last(r1_last),
    .fill_set_valid(fill_set_valid), .fill_set_slot(fill_set_slot), .claim_gnt(4'd0), .claim_slot(5'd0));

  int wmode, r1drop, r0drop, r1partial, seed, cycles, xbank;
  int hist[4][$];     // last W0 cycles per bank
  int cycle = 0;
  bit last_partial = 0;
  bit go_reads = 0;
  int r1_open = 0, r1_gaps = 0, r1_units = 0;
  int r0_units = 0, r0_worst = -100, r0_worst_unit = -1;
  int a[$];
  int r0_count_now;
  int pat_pos = 0;
  int w0_x_count = 0;
  bit [6:0] wx[4];
  int r1_unit_beats;
  int r1_unit_count[$];

  // R1 goes ahead of R0 only with a read that captures, so a bank granted
  // on an urgent request of R1 is read into a free entry
  reg [3:0] r1_urgent_asked = 0;
  int r1_urgent_lost = 0;
  always @(posedge clk) begin
    if (rst_n && (dut.u_read_r1.grant & r1_urgent_asked & dut.u_read_r1.fill_kept) != 0) begin
      r1_urgent_lost++;
      if (r1_urgent_lost == 1)
        $display("XBAR FAIL a bank granted to R1 on an urgent request captured nothing at cycle %0d", cycle);
    end
    r1_urgent_asked <= rst_n ? dut.u_read_r1.urgent : 4'd0;
  end

  function automatic bit allowed(int b);
    // at most three in a row, at most four in any seven
    int ones;
    if (wx[b][2:0] == 3'b111) return 0;
    ones = 0;
    for (int i = 0; i < 6; i++) ones += wx[b][i];
    if (wmode == 5 && (wx[b][4:0] == 5'b11100 || wx[b][3:0] == 4'b1110)) return 0;
    if (wmode == 6 && (wx[b][4:0] == 5'b11100 || wx[b][3:0] == 4'b1110 || wx[b][3:0] == 4'b1100 || wx[b][2:0] == 3'b110)) return 0;
    return ones < 4;
  endfunction

  initial begin
    if (!$value$plusargs("wmode=%d", wmode)) wmode = 0;
    if (!$value$plusargs("r1drop=%d", r1drop)) r1drop = 0;
    if (!$value$plusargs("r0drop=%d", r0drop)) r0drop = 0;
    if (!$value$plusargs("r1partial=%d", r1partial)) r1partial = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("xbank=%d", xbank)) xbank = 0;
    void'($urandom(seed));
    for (int b = 0; b < 4; b++) wx[b] = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1;
    @(posedge clk);
    for (int s = 0; s < 32; s++) begin
      fill_set_valid <= 1; fill_set_slot <= s; @(posedge clk);
    end
    fill_set_valid <= 0;
    @(posedge clk);
    go_reads = 1;
    repeat (cycles) @(posedge clk);
    if (r1_gaps == 0)
      $display("XBAR PASS");
    $display("DONE cycles=%0d r1_units=%0d r1_gaps=%0d r0_units=%0d r0_worst_lag=%0d (unit %0d) w0x=%0d",
             cycles, r1_units, r1_gaps, r0_units, r0_worst, r0_worst_unit, w0_x_count);
    $finish;
  end

  // W0 stream
  always @(posedge clk) if (rst_n) begin
    int b;
    bit go;
    cycle++;
    go = 0;
    b = 0;
    if (wmode == 0 || wmode >= 5) begin
      // random, each bank within the stated bound, favouring one bank
      int pick;
      pick = $urandom_range(9);
      if (pick < 6) b = xbank; else b = $urandom_range(3);
      go = allowed(b) && ($urandom_range(9) != 0);
      if (!go) begin
        b = $urandom_range(3);
        go = allowed(b) && ($urandom_range(1) == 0);
      end
    end else begin
      // L-flush, S1, S2 on bank X, three idle, S3, S4 on X, four idle ...
      int p;
      p = pat_pos % 16;
      // 0..2 X, 3..5 idle(ish: other banks of nothing), 6..7 X, 8..11 idle, 12..15 rotate others
      case (p)
        0,1,2,6,7: begin go = 1; b = xbank; end
        12: begin go = 1; b = (xbank + 1) % 4; end
        13: begin go = 1; b = (xbank + 2) % 4; end
        14: begin go = 1; b = (xbank + 3) % 4; end
        default: go = 0;
      endcase
      if (wmode == 3) go = 0;
      if (wmode == 4) begin
        int q;
        q = pat_pos % 20;
        go = (q <= 2) || q == 6 || q == 7 || q == 12 || q == 13 || q == 18 || q == 19;
        b = (q == 18) ? (xbank + 2) % 4 : (q == 19) ? (xbank + 3) % 4 : xbank;
      end
      if (wmode == 2 && p >= 12) begin go = 1; b = (xbank + p - 11) % 4; end
      pat_pos++;
      if (wmode == 1 || wmode == 2) go = go && allowed(b);
    end
    for (int k = 0; k < 4; k++) wx[k] = {wx[k][5:0], go && (b == k)};
    if (go && b == xbank) w0_x_count++;
    w0_valid <= go;
    w0_bank <= b;
    w0_row <= {5'd31, 3'd0};
  end

  // R1: units from slots 0..15, be_wr ready
  always @(posedge clk) if (go_reads) begin
    if (r1_req_valid && r1_req_ready) begin
      r1_req_valid <= 0;
      r1_unit_count.push_back(r1_req_count);
    end
    if (!r1_req_valid || r1_req_ready) begin
      r1_req_valid <= 1;
      r1_req_slot <= $urandom_range(15);
      if (r1partial == 2) begin
        bit full;
        full = last_partial || $urandom_range(3) != 0;
        r1_req_count <= full ? 32 : $urandom_range(32, 1);
        last_partial = !full;
      end else if (r1partial == 3) begin
        // one-beat transfer, then full slots
        bit full;
        full = last_partial || $urandom_range(3) != 0;
        r1_req_count <= full ? 32 : 1;
        last_partial = !full;
      end else
        r1_req_count <= r1partial ? $urandom_range(32, 1) : 32;
    end
    r1_ready <= r1drop ? ($urandom_range(3) != 0) : 1;
    if (r1_valid && r1_ready) begin
      if (r1_last) begin r1_open = 0; r1_units++; end else r1_open = 1;
    end else if (r1_open && r1_ready && !r1_valid) begin
      r1_gaps++;
      if (r1_gaps == 1)
        $display("XBAR FAIL r1_valid low inside a unit with r1_ready high at cycle %0d", cycle);
    end
  end

  // R0: units of 16 beats (256-byte MWr) from slots 16..30, any first beat
  always @(posedge clk) if (go_reads) begin
    if (r0_req_valid && r0_req_ready) r0_req_valid <= 0;
    if (!r0_req_valid || r0_req_ready) begin
      int beat;
      beat = $urandom_range(31);
      r0_req_valid <= 1;
      r0_req_slot <= 16 + $urandom_range(14);
      r0_req_beat <= beat;
      r0_req_count <= (32 - beat < 16) ? 32 - beat : 16;
    end
    r0_ready <= r0drop ? ($urandom_range(3) != 0) : 1;
    if (r0_valid && r0_ready) begin
      a.push_back(cycle);
      if (r0_last) begin
        int n;
        int k;
        n = a.size();
        k = (n < 7) ? n - 1 : 6;
        for (int i = 0; i < n; i++)
          if (a[i] - a[k] - (i - k) > r0_worst) begin
            r0_worst = a[i] - a[k] - (i - k);
            r0_worst_unit = r0_units;
          end
        r0_units++;
        a.delete();
      end
    end
  end
endmodule
