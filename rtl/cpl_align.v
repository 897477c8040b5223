module cpl_align (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         nvme_mode,

    input  wire         cpl_valid,
    input  wire         cpl_sop,
    input  wire         cpl_eop,
    input  wire [127:0] cpl_data,
    input  wire [7:0]   cpl_tag,
    input  wire [2:0]   cpl_status,
    input  wire         cpl_poisoned,
    input  wire         cpl_has_data,
    input  wire         cpl_ends,
    input  wire [12:0]  cpl_byte_count,
    input  wire [13:0]  cpl_last_offset,

    input  wire         lk_hit,
    input  wire         lk_failed,
    input  wire [1:0]   lk_dest,
    input  wire [13:0]  lk_dest_end,

    output wire         upd_valid,
    output wire [5:0]   upd_tag,
    output wire         upd_close,
    output wire         upd_failed,
    output reg          cpl_err,

    input  wire         sdw_valid,
    output reg          sdw_ready,
    input  wire [4:0]   sdw_slot,
    input  wire [4:0]   sdw_beat,
    input  wire [127:0] sdw_data,
    input  wire         sdw_last,

    output reg          al_valid,
    output reg          al_write,
    output reg  [1:0]   al_bank,
    output reg  [7:0]   al_row,
    output reg  [3:0]   al_mask,
    output reg  [127:0] al_data,
    output reg          al_done,
    output reg  [5:0]   al_tag,
    output reg          al_err,
    output reg  [2:0]   al_age,

    output reg          aw_valid,
    output reg  [1:0]   aw_dest,
    output wire [7:0]   aw_row,
    output wire [3:0]   aw_mask,
    output wire [127:0] aw_data
);

    // header decision at stage 1
    wire bad_status = (cpl_status != 3'd0) | ~cpl_has_data;
    wire header = cpl_valid & cpl_sop;
    wire tlp_writes = lk_hit & ~bad_status & ~cpl_poisoned & ~lk_failed;
    wire tlp_close = bad_status | cpl_ends;
    wire tlp_failed = bad_status | cpl_poisoned | lk_failed;

    assign upd_valid  = header & lk_hit;
    assign upd_tag    = cpl_tag[5:0];
    assign upd_close  = tlp_close;
    assign upd_failed = tlp_failed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cpl_err <= 1'b0;
        else
            cpl_err <= header & (~lk_hit | bad_status | cpl_poisoned);
    end

    // stage 1 bundle
    wire [181:0] in_bundle = {cpl_data, cpl_sop, cpl_eop, tlp_writes, lk_hit & tlp_close, tlp_failed,
                              cpl_tag[5:0], lk_dest, lk_dest_end, cpl_byte_count, cpl_last_offset};

    reg          hold_valid;
    reg  [181:0] hold_bundle;

    wire         head_valid = hold_valid | cpl_valid;
    wire [181:0] head_bundle = hold_valid ? hold_bundle : in_bundle;
    wire [127:0] head_data = head_bundle[181:54];
    wire         head_sop = head_bundle[53];
    wire         head_eop = head_bundle[52];
    wire         head_writes = head_bundle[51];
    wire         head_close = head_bundle[50];
    wire         head_failed = head_bundle[49];
    wire [5:0]   head_tag = head_bundle[48:43];
    wire [1:0]   head_dest = head_bundle[42:41];
    wire [2:0]   head_age = hold_valid ? 3'd2 : 3'd1;

    // placement of a new completion
    // worked out on the input and kept beside the hold register, so that the
    // hold select comes after the arithmetic
    wire [13:0]  in_first_byte = lk_dest_end - {1'b0, cpl_byte_count};
    wire [13:0]  in_last_byte = lk_dest_end + cpl_last_offset;
    wire         in_single = (in_first_byte[13:4] == in_last_byte[13:4]);
    reg  [13:0]  hold_first_byte;
    reg  [13:0]  hold_last_byte;
    reg          hold_single;
    reg  [3:0]   hold_shift_select;
    wire [13:0]  first_byte = hold_valid ? hold_first_byte : in_first_byte;
    wire [13:0]  last_byte = hold_valid ? hold_last_byte : in_last_byte;
    wire         head_single = hold_valid ? hold_single : in_single;
    wire [1:0]   head_shift = first_byte[3:2] + 2'd1;

    // realign state
    reg          flush_pending;
    reg          tlp_write;
    reg  [1:0]   shift;
    reg  [9:0]   beat_addr;
    reg  [9:0]   last_beat;
    reg  [1:0]   first_lane;
    reg  [1:0]   last_lane;
    reg          out_first;
    reg          tlp_done;
    reg          tlp_err;
    reg  [5:0]   tlp_tag;
    reg  [1:0]   tlp_dest;
    reg  [127:0] prev_data;
    reg  [2:0]   prev_age;

    // case selection
    wire head_silent_sop = head_sop & ((head_writes & (head_shift != 2'd0) & ~head_eop) | (~head_writes & ~head_close));
    wire merge = ~flush_pending & hold_valid & hold_bundle[53] & hold_bundle[51] & ~hold_shift_select[0] &
                 ~hold_bundle[52] & cpl_valid;
    wire consume = ~sdw_ready & head_valid & (~flush_pending | head_silent_sop);
    wire start = consume & head_sop;

    // output beat source: rotate {upper, lower} right by shift lanes
    // the rotate is one AND-OR level behind one-hot source and lane selects,
    // because al_data is placed far east of its sources. A merge always
    // starts a TLP, with the held beat as its lower half.
    wire [3:0]   in_shift_select = 4'd1 << (in_first_byte[3:2] + 2'd1);
    wire [3:0]   head_shift_select = hold_valid ? hold_shift_select : in_shift_select;
    wire         place = ~flush_pending & head_sop;
    wire [3:0]   rotate_select = place ? head_shift_select : (4'd1 << shift);
    wire         upper_head = ~flush_pending & (~head_sop | head_shift_select[0]);
    wire         upper_hold = upper_head & hold_valid;
    wire         upper_cpl = (upper_head & ~hold_valid) | merge;
    wire         lower_hold = place & hold_valid;
    wire         lower_cpl = place & ~hold_valid;
    wire [127:0] hold_data = hold_bundle[181:54];
    wire [127:0] rotate_upper = ({128{upper_hold}} & hold_data) | ({128{upper_cpl}} & cpl_data);
    wire [127:0] rotate_lower = ({128{lower_hold}} & hold_data) | ({128{lower_cpl}} & cpl_data) | ({128{~place}} & prev_data);
    wire [127:0] rotated = ({128{rotate_select[0]}} & rotate_upper) |
                           ({128{rotate_select[1]}} & {rotate_upper[95:0], rotate_lower[127:96]}) |
                           ({128{rotate_select[2]}} & {rotate_upper[63:0], rotate_lower[127:64]}) |
                           ({128{rotate_select[3]}} & {rotate_upper[31:0], rotate_lower[127:32]});

    // output decision
    reg         emit;
    reg         emit_write;
    reg         emit_first;
    reg  [9:0]  emit_addr;
    reg  [1:0]  emit_first_lane;
    reg  [1:0]  emit_last_lane;
    reg         emit_close;
    reg         emit_err;
    reg  [5:0]  emit_tag;
    reg  [1:0]  emit_dest;
    reg  [2:0]  emit_age;
    reg         emit_eop;

    always @(*) begin
        emit            = 1'b0;
        emit_write      = 1'b1;
        emit_first      = out_first;
        emit_addr       = beat_addr;
        emit_first_lane = first_lane;
        emit_last_lane  = last_lane;
        emit_close      = tlp_done;
        emit_err        = tlp_err;
        emit_tag        = tlp_tag;
        emit_dest       = tlp_dest;
        emit_age        = prev_age + 3'd1;
        emit_eop        = 1'b0;
        if (flush_pending) begin
            emit = 1'b1;
        end else if (merge) begin
            emit            = 1'b1;
            emit_first      = 1'b1;
            emit_addr       = first_byte[13:4];
            emit_first_lane = first_byte[3:2];
            emit_last_lane  = last_byte[3:2];
            emit_close      = head_close;
            emit_err        = head_failed;
            emit_tag        = head_tag;
            emit_dest       = head_dest;
            emit_age        = 3'd2;
            emit_eop        = cpl_eop;
        end else if (consume & head_sop) begin
            emit            = ~head_silent_sop;
            emit_write      = head_writes;
            emit_first      = 1'b1;
            emit_addr       = first_byte[13:4];
            emit_first_lane = first_byte[3:2];
            emit_last_lane  = last_byte[3:2];
            emit_close      = head_close;
            emit_err        = head_failed;
            emit_tag        = head_tag;
            emit_dest       = head_dest;
            emit_age        = head_age + 3'd1;
            emit_eop        = head_eop;
        end else if (consume) begin
            emit     = tlp_write;
            emit_age = head_age + 3'd1;
            emit_eop = head_eop;
        end
    end

    wire       head_placed = ~flush_pending & (merge | (consume & head_sop));
    wire       emit_at_last = head_placed ? head_single : (beat_addr == last_beat);
    wire [1:0] low_lane = emit_first ? emit_first_lane : 2'd0;
    wire [1:0] high_lane = emit_at_last ? emit_last_lane : 2'd3;
    wire [3:0] emit_mask;
    wire       emit_done = emit_close & (~emit_write | emit_at_last);
    wire       need_flush = emit & emit_write & emit_eop & ~emit_at_last & ~(consume & head_sop & head_eop & ~merge);

    assign emit_mask[0] = emit_write & (low_lane == 2'd0);
    assign emit_mask[1] = emit_write & (low_lane <= 2'd1) & (high_lane >= 2'd1);
    assign emit_mask[2] = emit_write & (low_lane <= 2'd2) & (high_lane >= 2'd2);
    assign emit_mask[3] = emit_write & (high_lane == 2'd3);

    // realign state update
    wire state_load = start | merge;
    wire emit_new = emit & ~flush_pending & state_load;
    wire gclk_state;
    wire gclk_prev_lo;
    wire gclk_prev_hi;
    wire prev_load = consume | merge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
            out_first     <= 1'b0;
            prev_age      <= 3'd0;
        end else begin
            flush_pending <= need_flush;
            if (state_load)
                out_first <= ~emit_new;
            else if (emit)
                out_first <= 1'b0;
            if (merge)
                prev_age <= 3'd2;
            else if (consume)
                prev_age <= head_age + 3'd1;
        end
    end

    clock_gate u_gate_state (.clk(clk), .enable(state_load | emit), .test_enable(scan_en), .gated_clk(gclk_state));

    always @(posedge gclk_state or negedge rst_n) begin
        if (!rst_n) begin
            tlp_write  <= 1'b0;
            shift      <= 2'd0;
            beat_addr  <= 10'd0;
            last_beat  <= 10'd0;
            first_lane <= 2'd0;
            last_lane  <= 2'd0;
            tlp_done   <= 1'b0;
            tlp_err    <= 1'b0;
            tlp_tag    <= 6'd0;
            tlp_dest   <= 2'd0;
        end else begin
            if (state_load) begin
                tlp_write  <= merge | head_writes;
                shift      <= head_shift;
                last_beat  <= last_byte[13:4];
                first_lane <= first_byte[3:2];
                last_lane  <= last_byte[3:2];
                tlp_done   <= head_close;
                tlp_err    <= head_failed;
                tlp_tag    <= head_tag;
                tlp_dest   <= head_dest;
            end
            if (state_load)
                beat_addr <= emit_new ? first_byte[13:4] + 10'd1 : first_byte[13:4];
            else if (emit)
                beat_addr <= beat_addr + 10'd1;
        end
    end

    clock_gate u_gate_prev_lo (.clk(clk), .enable(prev_load), .test_enable(scan_en), .gated_clk(gclk_prev_lo));
    clock_gate u_gate_prev_hi (.clk(clk), .enable(prev_load), .test_enable(scan_en), .gated_clk(gclk_prev_hi));

    wire [127:0] prev_next = merge ? cpl_data : head_data;

    always @(posedge gclk_prev_lo or negedge rst_n) begin
        if (!rst_n)
            prev_data[63:0] <= 64'd0;
        else
            prev_data[63:0] <= prev_next[63:0];
    end

    always @(posedge gclk_prev_hi or negedge rst_n) begin
        if (!rst_n)
            prev_data[127:64] <= 64'd0;
        else
            prev_data[127:64] <= prev_next[127:64];
    end

    // hold register
    wire s1_consumed = (~hold_valid & consume) | merge;
    wire hold_next = (hold_valid & ~consume & ~merge) | (cpl_valid & ~s1_consumed & ~sdw_ready);
    wire hold_load = cpl_valid & ~s1_consumed & ~sdw_ready;
    wire gclk_hold_lo;
    wire gclk_hold_hi;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hold_valid <= 1'b0;
        else
            hold_valid <= hold_next;
    end

    clock_gate u_gate_hold_lo (.clk(clk), .enable(hold_load), .test_enable(scan_en), .gated_clk(gclk_hold_lo));
    clock_gate u_gate_hold_hi (.clk(clk), .enable(hold_load), .test_enable(scan_en), .gated_clk(gclk_hold_hi));

    always @(posedge gclk_hold_lo or negedge rst_n) begin
        if (!rst_n)
            hold_bundle[90:0] <= 91'd0;
        else
            hold_bundle[90:0] <= in_bundle[90:0];
    end

    always @(posedge gclk_hold_hi or negedge rst_n) begin
        if (!rst_n)
            hold_bundle[181:91] <= 91'd0;
        else
            hold_bundle[181:91] <= in_bundle[181:91];
    end

    wire gclk_hold_place;

    clock_gate u_gate_hold_place (.clk(clk), .enable(hold_load), .test_enable(scan_en), .gated_clk(gclk_hold_place));

    always @(posedge gclk_hold_place or negedge rst_n) begin
        if (!rst_n) begin
            hold_first_byte <= 14'd0;
            hold_last_byte  <= 14'd0;
            hold_single     <= 1'b0;
            // a shift of one lane, as for a first byte of 0
            hold_shift_select <= 4'b0010;
        end else begin
            hold_first_byte <= in_first_byte;
            hold_last_byte  <= in_last_byte;
            hold_single     <= in_single;
            hold_shift_select <= in_shift_select;
        end
    end

    // the hold register is one deep because only a flush can stall a beat
    always @(posedge clk) begin
        if (rst_n && hold_valid && !consume && !merge && cpl_valid)
            assert (1'b0);
    end

    // registered lane select agrees with the held first byte
    always @(posedge clk) begin
        if (rst_n)
            assert (hold_shift_select == (4'd1 << (hold_first_byte[3:2] + 2'd1)));
    end

    // realign register, also loaded by SD write beats
    // sdw_ready is the local copy of the mode, so the global nvme_mode net stays off the realign path
    wire sd_take = sdw_valid & sdw_ready;
    wire out_load = emit | sd_take;
    wire gclk_out_lo;
    wire gclk_out_hi;
    wire gclk_out_ctl;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sdw_ready <= 1'b0;
            al_valid  <= 1'b0;
            aw_valid  <= 1'b0;
        end else begin
            sdw_ready <= ~nvme_mode;
            al_valid  <= out_load;
            aw_valid  <= emit & emit_write & (emit_dest != 2'd0);
        end
    end

    clock_gate u_gate_out_ctl (.clk(clk), .enable(out_load), .test_enable(scan_en), .gated_clk(gclk_out_ctl));

    always @(posedge gclk_out_ctl or negedge rst_n) begin
        if (!rst_n) begin
            al_write <= 1'b0;
            al_bank  <= 2'd0;
            al_row   <= 8'd0;
            al_mask  <= 4'd0;
            al_done  <= 1'b0;
            al_tag   <= 6'd0;
            al_err   <= 1'b0;
            al_age   <= 3'd0;
            aw_dest  <= 2'd0;
        end else if (sd_take) begin
            al_write <= 1'b1;
            al_bank  <= sdw_beat[1:0];
            al_row   <= {sdw_slot, sdw_beat[4:2]};
            al_mask  <= 4'hf;
            al_done  <= sdw_last;
            al_tag   <= 6'd0;
            al_err   <= 1'b0;
            al_age   <= 3'd0;
            aw_dest  <= 2'd0;
        end else begin
            al_write <= emit_write & (emit_dest == 2'd0);
            al_bank  <= emit_addr[1:0];
            al_row   <= (emit_dest == 2'd0) ? emit_addr[9:2] : emit_addr[7:0];
            al_mask  <= emit_mask;
            al_done  <= emit_done;
            al_tag   <= emit_tag;
            al_err   <= emit_err;
            al_age   <= emit_age;
            aw_dest  <= emit_dest;
        end
    end

    clock_gate u_gate_out_lo (.clk(clk), .enable(out_load), .test_enable(scan_en), .gated_clk(gclk_out_lo));
    clock_gate u_gate_out_hi (.clk(clk), .enable(out_load), .test_enable(scan_en), .gated_clk(gclk_out_hi));

    always @(posedge gclk_out_lo or negedge rst_n) begin
        if (!rst_n)
            al_data[63:0] <= 64'd0;
        else
            al_data[63:0] <= sd_take ? sdw_data[63:0] : rotated[63:0];
    end

    always @(posedge gclk_out_hi or negedge rst_n) begin
        if (!rst_n)
            al_data[127:64] <= 64'd0;
        else
            al_data[127:64] <= sd_take ? sdw_data[127:64] : rotated[127:64];
    end

    assign aw_row  = al_row;
    assign aw_mask = al_mask;
    assign aw_data = al_data;

endmodule
