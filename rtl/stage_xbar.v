module stage_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         nvme_mode,

    input  wire         w0_valid,
    input  wire         w0_write,
    input  wire [1:0]   w0_bank,
    input  wire [7:0]   w0_row,
    input  wire [3:0]   w0_mask,
    input  wire [127:0] w0_data,
    input  wire         w0_done,
    input  wire [5:0]   w0_tag,
    input  wire         w0_err,
    input  wire [2:0]   w0_age,
    output reg          w0_end_valid,
    output reg  [5:0]   w0_end_tag,
    output reg          w0_end_err,
    output reg          sdw_done,
    output reg  [4:0]   sdw_done_slot,

    input  wire         w1_valid,
    output wire         w1_ready,
    input  wire [4:0]   w1_slot,
    input  wire [4:0]   w1_beat,
    input  wire         w1_last,
    input  wire [127:0] w1_data,
    output reg          w1_done,
    output reg  [4:0]   w1_done_slot,

    input  wire         r0_req_valid,
    output wire         r0_req_ready,
    input  wire [4:0]   r0_req_slot,
    input  wire [4:0]   r0_req_beat,
    input  wire [5:0]   r0_req_count,
    output wire         r0_valid,
    input  wire         r0_ready,
    output wire [127:0] r0_data,
    output wire         r0_last,

    input  wire         sdr_req_valid,
    output wire         sdr_req_ready,
    input  wire [4:0]   sdr_req_slot,
    output wire         sdr_valid,
    input  wire         sdr_ready,
    output wire [127:0] sdr_data,
    output wire         sdr_last,

    input  wire         r1_req_valid,
    output wire         r1_req_ready,
    input  wire [4:0]   r1_req_slot,
    input  wire [5:0]   r1_req_count,
    output wire         r1_valid,
    input  wire         r1_ready,
    output wire [127:0] r1_data,
    output wire         r1_last,

    input  wire         fill_set_valid,
    input  wire [4:0]   fill_set_slot,
    input  wire [3:0]   claim_gnt,
    input  wire [4:0]   claim_slot
);

    // next-cycle grants, bank by bank: W0, then R1 when its next beat in the
    // bank has four cycles or fewer left, then R0, then R1, then W1. W0 must
    // write in the cycle after its bank register. R1 feeds be_wr through
    // registers only, so it reads up to two beats a bank ahead and lets R0 go
    // first while it has time. R0 has the payload queue of host_dma behind
    // it, and W1 only waits in its lane. A read port may get several banks in
    // one cycle.
    wire        w0_access = w0_valid & w0_write;
    wire [3:0]  w0_need;
    wire [3:0]  w1_want;
    wire [3:0]  r0_want;
    wire [3:0]  r1_want;
    wire [3:0]  r1_urgent;
    wire [3:0]  next_w1;
    wire [3:0]  next_r0;
    wire [3:0]  next_r1;
    reg  [3:0]  grant_r0;
    reg  [3:0]  grant_r1;

    assign w0_need = {w0_access & (w0_bank == 2'd3), w0_access & (w0_bank == 2'd2),
                      w0_access & (w0_bank == 2'd1), w0_access & (w0_bank == 2'd0)};
    assign next_r1 = r1_want & ~w0_need & (r1_urgent | ~r0_want);
    assign next_r0 = r0_want & ~w0_need & ~next_r1;
    assign next_w1 = w1_want & ~w0_need & ~r1_want & ~r0_want;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_r0 <= 4'd0;
            grant_r1 <= 4'd0;
        end else begin
            grant_r0 <= next_r0;
            grant_r1 <= next_r1;
        end
    end

    genvar b;
    genvar h;

    // W0 bank registers
    reg  [511:0] w0_bank_data;

    // W0 item pipeline for done marks
    reg          w0_item_valid;
    reg          w0_item_write;
    reg          w0_item_done;
    reg  [5:0]   w0_item_tag;
    reg          w0_item_err;
    reg  [2:0]   w0_item_age;
    reg  [4:0]   w0_item_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w0_item_valid <= 1'b0;
            w0_item_write <= 1'b0;
            w0_item_done  <= 1'b0;
            w0_item_tag   <= 6'd0;
            w0_item_err   <= 1'b0;
            w0_item_age   <= 3'd0;
            w0_item_slot  <= 5'd0;
        end else begin
            w0_item_valid <= w0_valid;
            w0_item_write <= w0_access;
            w0_item_done  <= w0_valid & w0_done;
            w0_item_tag   <= w0_tag;
            w0_item_err   <= w0_err;
            w0_item_age   <= w0_age;
            w0_item_slot  <= w0_row[7:3];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w0_end_valid  <= 1'b0;
            w0_end_tag    <= 6'd0;
            w0_end_err    <= 1'b0;
            sdw_done      <= 1'b0;
            sdw_done_slot <= 5'd0;
        end else begin
            w0_end_valid  <= w0_item_done & nvme_mode;
            w0_end_tag    <= w0_item_tag;
            w0_end_err    <= w0_item_err;
            sdw_done      <= w0_item_done & ~nvme_mode;
            sdw_done_slot <= w0_item_slot;
        end
    end

    // completion beats reach their bank within 6 cycles of the port register
    always @(posedge clk) begin
        if (rst_n && w0_item_valid && w0_item_write && nvme_mode)
            assert (w0_item_age <= 3'd4);
    end

    // W1 lanes
    reg  [3:0]   lane_valid;
    reg  [19:0]  lane_slot;
    reg  [3:0]   lane_last;
    reg  [511:0] lane_data;

    wire [1:0] w1_bank = w1_beat[1:0];
    wire       w1_take = w1_valid & w1_ready;
    wire [3:0] w1_write_bank;

    // one last beat at a time, because a second slot ending while w1_wait is set would overwrite w1_wait_slot
    reg        w1_wait;
    wire       last_in_lanes = |(lane_valid & lane_last);

    assign w1_ready = ~lane_valid[w1_bank] & ~(w1_last & (last_in_lanes | w1_wait));
    assign w1_want  = (lane_valid & ~w1_write_bank) | ({3'd0, w1_take} << w1_bank);

    wire [63:0]  bank0_lo_rdata;
    wire [63:0]  bank0_hi_rdata;
    wire [63:0]  bank1_lo_rdata;
    wire [63:0]  bank1_hi_rdata;
    wire [63:0]  bank2_lo_rdata;
    wire [63:0]  bank2_hi_rdata;
    wire [63:0]  bank3_lo_rdata;
    wire [63:0]  bank3_hi_rdata;
    wire [7:0]   sram_enable;
    wire [7:0]   sram_write;
    wire [63:0]  sram_addr;
    wire [511:0] sram_wdata;
    wire [511:0] sram_mask;
    wire [511:0] sram_rdata = {bank3_hi_rdata, bank3_lo_rdata, bank2_hi_rdata, bank2_lo_rdata,
                               bank1_hi_rdata, bank1_lo_rdata, bank0_hi_rdata, bank0_lo_rdata};


    // read ports
    wire [31:0]  r0_read_row;
    wire [31:0]  r1_read_row;

    // the R0 port muxes take a local copy of the mode to keep the global net off the read path
    reg          port0_nvme;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port0_nvme <= 1'b0;
        else
            port0_nvme <= nvme_mode;
    end

    // the request valid and first beat reach the bank grant through the read-ahead, so their
    // muxes get a copy of the mode with few loads. It is stored inverted, because synthesis
    // merges equal flip-flops.
    reg          port0_sd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port0_sd <= 1'b1;
        else
            port0_sd <= ~nvme_mode;
    end

    wire         port0_req_valid = port0_sd ? sdr_req_valid : r0_req_valid;
    wire [4:0]   port0_req_slot  = port0_nvme ? r0_req_slot : sdr_req_slot;
    wire [4:0]   port0_req_beat  = port0_sd ? 5'd0 : r0_req_beat;
    wire [5:0]   port0_req_count = port0_nvme ? r0_req_count : 6'd32;
    wire         port0_req_ready;
    wire         port0_valid;
    wire         port0_ready = port0_nvme ? r0_ready : sdr_ready;
    wire [127:0] port0_data;
    wire         port0_last;
    wire         port0_read_valid;
    wire         port0_read_ready;
    wire [127:0] port0_read_data;
    wire         port0_read_last;

    read_port #(.DEPTH(2)) u_read_r0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req_valid  (port0_req_valid),
        .req_ready  (port0_req_ready),
        .req_slot   (port0_req_slot),
        .req_beat   (port0_req_beat),
        .req_count  (port0_req_count),
        .grant      (grant_r0),
        .want       (r0_want),
        .urgent     (),
        .read_row   (r0_read_row),
        .sram_rdata (sram_rdata),
        .out_valid  (port0_read_valid),
        .out_ready  (port0_read_ready),
        .out_data   (port0_read_data),
        .out_last   (port0_read_last)
    );

    // R0 output register
    // host_dma's ready follows R0's valid, so without this register the round
    // trip through host_dma reached the read port's pop and bank requests
    skid_buffer #(.WIDTH(129)) u_port0_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (port0_read_valid),
        .in_ready  (port0_read_ready),
        .in_data   ({port0_read_last, port0_read_data}),
        .out_valid (port0_valid),
        .out_ready (port0_ready),
        .out_data  ({port0_last, port0_data})
    );

    assign r0_req_ready  = port0_nvme & port0_req_ready;
    assign sdr_req_ready = ~port0_nvme & port0_req_ready;
    assign r0_valid      = port0_nvme & port0_valid;
    assign sdr_valid     = ~port0_nvme & port0_valid;
    assign r0_data       = port0_data;
    assign sdr_data      = port0_data;
    assign r0_last       = port0_last;
    assign sdr_last      = port0_last;

    read_port #(.DIRECT_OUTPUT(1), .DEPTH(2)) u_read_r1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req_valid  (r1_req_valid),
        .req_ready  (r1_req_ready),
        .req_slot   (r1_req_slot),
        .req_beat   (5'd0),
        .req_count  (r1_req_count),
        .grant      (grant_r1),
        .want       (r1_want),
        .urgent     (r1_urgent),
        .read_row   (r1_read_row),
        .sram_rdata (sram_rdata),
        .out_valid  (r1_valid),
        .out_ready  (r1_ready),
        .out_data   (r1_data),
        .out_last   (r1_last)
    );

    // banks
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            wire       w0_load = w0_access & (w0_bank == b);
            wire       lane_load = w1_take & (w1_bank == b);
            wire [3:0] select_next = {next_r1[b], next_r0[b], next_w1[b], w0_load};
            reg        lane_select;
            wire       w1_write = lane_select & lane_valid[b];
            wire [1:0] gclk_w0;
            wire [1:0] gclk_lane;
            wire       gclk_lane_ctl;

            assign w1_write_bank[b] = w1_write;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    lane_select <= 1'b0;
                else
                    lane_select <= select_next[1];
            end

            // W0 bank register
            clock_gate u_gate_w0_lo (.clk(clk), .enable(w0_load), .test_enable(scan_en), .gated_clk(gclk_w0[0]));
            clock_gate u_gate_w0_hi (.clk(clk), .enable(w0_load), .test_enable(scan_en), .gated_clk(gclk_w0[1]));

            always @(posedge gclk_w0[0] or negedge rst_n) begin
                if (!rst_n)
                    w0_bank_data[128*b +: 64] <= 64'd0;
                else
                    w0_bank_data[128*b +: 64] <= w0_data[63:0];
            end

            always @(posedge gclk_w0[1] or negedge rst_n) begin
                if (!rst_n)
                    w0_bank_data[128*b+64 +: 64] <= 64'd0;
                else
                    w0_bank_data[128*b+64 +: 64] <= w0_data[127:64];
            end

            // W1 lane
            clock_gate u_gate_lane_lo (.clk(clk), .enable(lane_load), .test_enable(scan_en), .gated_clk(gclk_lane[0]));
            clock_gate u_gate_lane_hi (.clk(clk), .enable(lane_load), .test_enable(scan_en), .gated_clk(gclk_lane[1]));
            clock_gate u_gate_lane_ctl (.clk(clk), .enable(lane_load), .test_enable(scan_en), .gated_clk(gclk_lane_ctl));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    lane_valid[b] <= 1'b0;
                else if (lane_load)
                    lane_valid[b] <= 1'b1;
                else if (w1_write)
                    lane_valid[b] <= 1'b0;
            end

            always @(posedge gclk_lane_ctl or negedge rst_n) begin
                if (!rst_n) begin
                    lane_slot[5*b +: 5] <= 5'd0;
                    lane_last[b]        <= 1'b0;
                end else begin
                    lane_slot[5*b +: 5] <= w1_slot;
                    lane_last[b]        <= w1_last;
                end
            end

            always @(posedge gclk_lane[0] or negedge rst_n) begin
                if (!rst_n)
                    lane_data[128*b +: 64] <= 64'd0;
                else
                    lane_data[128*b +: 64] <= w1_data[63:0];
            end

            always @(posedge gclk_lane[1] or negedge rst_n) begin
                if (!rst_n)
                    lane_data[128*b+64 +: 64] <= 64'd0;
                else
                    lane_data[128*b+64 +: 64] <= w1_data[127:64];
            end

            // macro controls
            // each macro takes its select, row, mask and write state from
            // registers of its own, because the lo and hi macros of a bank
            // sit about 1.1 mm apart and one register cannot be near both.
            // The copies are kept, since synthesis merges equal flip-flops.
            for (h = 0; h < 2; h = h + 1) begin : gen_macro
                reg [3:0] select;
                reg       w0_pending;
                reg       lane_full;
                reg [7:0] w0_row_copy;
                reg [1:0] w0_mask_copy;
                reg [7:0] lane_row_copy;
                reg       macro_enable;
                reg       macro_write;
                wire      write = (select[0] & w0_pending) | (select[1] & lane_full);
                wire [1:0] dword_mask = select[0] ? w0_mask_copy : 2'b11;
                // the enable and write pins take registers of their own, set
                // from the next values of select, w0_pending and lane_full,
                // so that no gate lies between a register and those pins
                wire      lane_full_next = lane_load | (lane_full & ~w1_write);
                wire      write_next = (select_next[0] & w0_load) | (select_next[1] & lane_full_next);

                (* keep *)
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        select     <= 4'd0;
                        w0_pending <= 1'b0;
                        macro_enable <= 1'b0;
                        macro_write  <= 1'b0;
                        lane_full  <= 1'b0;
                    end else begin
                        select     <= select_next;
                        w0_pending <= w0_load;
                        macro_enable <= write_next | select_next[2] | select_next[3];
                        macro_write  <= write_next;
                        if (lane_load)
                            lane_full <= 1'b1;
                        else if (w1_write)
                            lane_full <= 1'b0;
                    end
                end

                (* keep *)
                always @(posedge gclk_w0[h] or negedge rst_n) begin
                    if (!rst_n) begin
                        w0_row_copy  <= 8'd0;
                        w0_mask_copy <= 2'd0;
                    end else begin
                        w0_row_copy  <= w0_row;
                        w0_mask_copy <= w0_mask[2*h +: 2];
                    end
                end

                (* keep *)
                always @(posedge gclk_lane[h] or negedge rst_n) begin
                    if (!rst_n)
                        lane_row_copy <= 8'd0;
                    else
                        lane_row_copy <= {w1_slot, w1_beat[4:2]};
                end

                assign sram_enable[2*b+h] = macro_enable;
                assign sram_write[2*b+h]  = macro_write;

                always @(posedge clk) begin
                    if (rst_n)
                        assert (macro_enable == (write | select[2] | select[3]));
                    if (rst_n)
                        assert (macro_write == write);
                end
                assign sram_addr[8*(2*b+h) +: 8] = select[0] ? w0_row_copy :
                                                   select[1] ? lane_row_copy :
                                                   select[2] ? r0_read_row[8*b +: 8] : r1_read_row[8*b +: 8];
                assign sram_wdata[64*(2*b+h) +: 64] = select[0] ? w0_bank_data[64*(2*b+h) +: 64] :
                                                                  lane_data[64*(2*b+h) +: 64];
                assign sram_mask[64*(2*b+h) +: 64] = {{32{dword_mask[1]}}, {32{dword_mask[0]}}};
            end
        end
    endgenerate

    sram_256x64 bank0_lo (.clk(clk), .enable(sram_enable[0]), .write(sram_write[0]), .addr(sram_addr[7:0]),
                          .wdata(sram_wdata[63:0]), .mask(sram_mask[63:0]), .rdata(bank0_lo_rdata));
    sram_256x64 bank0_hi (.clk(clk), .enable(sram_enable[1]), .write(sram_write[1]), .addr(sram_addr[15:8]),
                          .wdata(sram_wdata[127:64]), .mask(sram_mask[127:64]), .rdata(bank0_hi_rdata));
    sram_256x64 bank1_lo (.clk(clk), .enable(sram_enable[2]), .write(sram_write[2]), .addr(sram_addr[23:16]),
                          .wdata(sram_wdata[191:128]), .mask(sram_mask[191:128]), .rdata(bank1_lo_rdata));
    sram_256x64 bank1_hi (.clk(clk), .enable(sram_enable[3]), .write(sram_write[3]), .addr(sram_addr[31:24]),
                          .wdata(sram_wdata[255:192]), .mask(sram_mask[255:192]), .rdata(bank1_hi_rdata));
    sram_256x64 bank2_lo (.clk(clk), .enable(sram_enable[4]), .write(sram_write[4]), .addr(sram_addr[39:32]),
                          .wdata(sram_wdata[319:256]), .mask(sram_mask[319:256]), .rdata(bank2_lo_rdata));
    sram_256x64 bank2_hi (.clk(clk), .enable(sram_enable[5]), .write(sram_write[5]), .addr(sram_addr[47:40]),
                          .wdata(sram_wdata[383:320]), .mask(sram_mask[383:320]), .rdata(bank2_hi_rdata));
    sram_256x64 bank3_lo (.clk(clk), .enable(sram_enable[6]), .write(sram_write[6]), .addr(sram_addr[55:48]),
                          .wdata(sram_wdata[447:384]), .mask(sram_mask[447:384]), .rdata(bank3_lo_rdata));
    sram_256x64 bank3_hi (.clk(clk), .enable(sram_enable[7]), .write(sram_write[7]), .addr(sram_addr[63:56]),
                          .wdata(sram_wdata[511:448]), .mask(sram_mask[511:448]), .rdata(bank3_hi_rdata));

    // W1 slot completion, once no lane holds a beat of the slot
    reg [4:0] w1_wait_slot;
    wire [3:0] lane_match;
    wire       last_written = |(w1_write_bank & lane_last);
    wire [4:0] last_slot = w1_write_bank[0] & lane_last[0] ? lane_slot[4:0] :
                           w1_write_bank[1] & lane_last[1] ? lane_slot[9:5] :
                           w1_write_bank[2] & lane_last[2] ? lane_slot[14:10] : lane_slot[19:15];

    assign lane_match[0] = lane_valid[0] & (lane_slot[4:0] == w1_wait_slot);
    assign lane_match[1] = lane_valid[1] & (lane_slot[9:5] == w1_wait_slot);
    assign lane_match[2] = lane_valid[2] & (lane_slot[14:10] == w1_wait_slot);
    assign lane_match[3] = lane_valid[3] & (lane_slot[19:15] == w1_wait_slot);

    wire w1_finish = w1_wait & ~(|lane_match);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w1_wait      <= 1'b0;
            w1_wait_slot <= 5'd0;
            w1_done      <= 1'b0;
            w1_done_slot <= 5'd0;
        end else begin
            w1_done      <= w1_finish;
            w1_done_slot <= w1_wait_slot;
            if (last_written) begin
                w1_wait      <= 1'b1;
                w1_wait_slot <= last_slot;
            end else if (w1_finish) begin
                w1_wait <= 1'b0;
            end
        end
    end

    // filled slots
    reg  [31:0] filled;
    wire [31:0] fill_clear = (|claim_gnt) ? (32'd1 << claim_slot) : 32'd0;
    wire [31:0] fill_set = (fill_set_valid ? (32'd1 << fill_set_slot) : 32'd0) |
                           (w1_done ? (32'd1 << w1_done_slot) : 32'd0) |
                           (sdw_done ? (32'd1 << sdw_done_slot) : 32'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            filled <= 32'd0;
        else
            filled <= (filled & ~fill_clear) | fill_set;
    end

    // no slot is read before it is filled
    always @(posedge clk) begin
        if (rst_n && port0_req_valid && port0_req_ready)
            assert (filled[port0_req_slot]);
        if (rst_n && r1_req_valid && r1_req_ready)
            assert (filled[r1_req_slot]);
    end

endmodule
