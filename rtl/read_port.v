module read_port #(
    parameter DIRECT_OUTPUT = 0,
    parameter DEPTH = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [4:0]   req_slot,
    input  wire [4:0]   req_beat,
    input  wire [5:0]   req_count,
    input  wire [3:0]   grant,
    output reg  [3:0]   want,
    output wire [3:0]   urgent,
    output wire [31:0]  read_row,
    input  wire [511:0] sram_rdata,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last
);

    // DEPTH data entries a bank, filled straight from the macro outputs, and
    // behind them the row of the next beat of that bank. Entry e of bank b is
    // number 4e + b. A bank fills and empties its entries in turn.
    localparam ENTRIES = 4 * DEPTH;
    localparam ENTRY_BITS = (DEPTH > 1) ? 3 : 2;
    localparam ORDER_BITS = (DEPTH > 1) ? 4 : 3;
    localparam ORDER = 1 << ORDER_BITS;
    localparam [ORDER_BITS-1:0] STEP_1 = 1;
    localparam [ORDER_BITS-1:0] STEP_2 = 2;
    localparam [ORDER_BITS-1:0] STEP_3 = 3;
    localparam [ORDER_BITS-1:0] STEP_4 = 4;
    localparam [ORDER_BITS-1:0] STEP_5 = 5;

    reg         gen_active;
    reg  [4:0]  gen_slot;
    reg  [4:0]  gen_beat;
    reg  [5:0]  gen_left;
    reg  [3:0]  next_valid;
    reg  [3:0]  next_last;
    reg  [31:0] entry_row;
    reg  [3:0]  flight_last;
    reg  [3:0]  fill_select;
    reg  [3:0]  empty_select;
    reg  [ENTRIES-1:0]     hold;
    reg  [ENTRIES-1:0]     hold_last;
    reg  [ENTRIES-1:0]     capture;
    reg  [ENTRIES-1:0]     capture_hi;
    reg  [128*ENTRIES-1:0] entry_data;

    // consumption order, DEPTH + 1 beats a bank at most
    reg  [2*ORDER-1:0]    order;
    reg  [ORDER_BITS-1:0] order_head;
    reg  [ORDER_BITS-1:0] order_tail;
    reg  [ORDER_BITS:0]   order_count;
    reg  [1:0]  head_bank;
    reg         head_first;
    reg  [3:0]  lasts_queued;

    // two beats are addressed in a cycle, the first ones straight from the
    // request, so that a unit gets ahead of its reads from the start
    wire        request_take = req_valid & ~gen_active;
    wire        source_valid = gen_active | req_valid;
    wire [4:0]  source_slot = gen_active ? gen_slot : req_slot;
    wire [4:0]  source_beat = gen_active ? gen_beat : req_beat;
    wire [5:0]  source_left = gen_active ? gen_left : req_count;
    wire [4:0]  second_beat = source_beat + 5'd1;
    wire [1:0]  first_bank = source_beat[1:0];
    wire [1:0]  other_bank = second_beat[1:0];
    wire [7:0]  first_row = {source_slot, source_beat[4:2]};
    wire [7:0]  other_row = {source_slot, second_beat[4:2]};
    wire        first_last = (source_left == 6'd1);
    wire        other_last = (source_left == 6'd2);
    wire        allocate = source_valid & ~next_valid[first_bank] & (order_count < ORDER);
    wire        allocate_other = allocate & ~first_last & ~next_valid[other_bank] & (order_count < ORDER - 1);
    wire [4:0]  beat_step = allocate_other ? 5'd2 : {4'd0, allocate};
    wire        source_done = (allocate & first_last) | (allocate_other & other_last);

    // order positions wrap in ORDER_BITS bits. A sum inside the part-select
    // would be 32 bits wide and index past order, which Verilator wraps and
    // synthesis reads as zero.
    wire [ORDER_BITS-1:0] head_following = order_head + STEP_1;
    wire [ORDER_BITS-1:0] head_third = order_head + STEP_2;
    wire [ORDER_BITS-1:0] head_fourth = order_head + STEP_3;
    wire [ORDER_BITS-1:0] head_fifth = order_head + STEP_4;
    wire [ORDER_BITS-1:0] head_sixth = order_head + STEP_5;
    wire [ORDER_BITS-1:0] tail_following = order_tail + STEP_1;
    wire [1:0]  second_bank = order[2*head_following +: 2];
    wire [1:0]  third_bank = order[2*head_third +: 2];
    wire [1:0]  fourth_bank = order[2*head_fourth +: 2];
    wire [1:0]  fifth_bank = order[2*head_fifth +: 2];
    wire [1:0]  sixth_bank = order[2*head_sixth +: 2];
    wire        second_valid = (order_count >= 2);

    // the head entry, and the entry that each bank reads into next
    wire [ENTRY_BITS-1:0] head_entry;
    wire        start_ok;
    wire        head_ready = (order_count != 0) & hold[head_entry] & start_ok;
    wire        pop = head_ready & out_ready;

    genvar b;
    genvar e;
    wire [ENTRIES-1:0] entry_pop = {{(ENTRIES-1){1'b0}}, pop} << head_entry;
    wire [3:0] fill_held;
    wire [3:0] fill_capture;
    wire [3:0] fill_kept;
    wire [3:0] bank_take;
    wire [3:0] bank_alloc;
    wire [3:0] alloc_first;
    wire [3:0] bank_read;
    wire [3:0] bank_behind;
    wire [3:0] bank_both;
    wire [3:0] bank_both_behind;

    generate
        if (DEPTH > 1) begin : gen_head_two
            assign head_entry = {empty_select[head_bank], head_bank};
        end else begin : gen_head_one
            assign head_entry = head_bank;
        end

        for (b = 0; b < 4; b = b + 1) begin : gen_flags
            wire [ENTRY_BITS-1:0] entry;
            wire       head_here = (head_bank == b);
            wire       bank_held;
            wire       bank_capture;

            assign fill_held[b]    = hold[entry];
            assign fill_capture[b] = capture[entry];
            assign fill_kept[b]    = hold[entry] & ~entry_pop[entry];
            assign bank_take[b]    = grant[b] & ~fill_kept[b];
            assign alloc_first[b]  = allocate & (first_bank == b);
            assign bank_alloc[b]   = alloc_first[b] | (allocate_other & (other_bank == b));
            assign bank_read[b]    = bank_held | bank_capture;

            // read, and read leaving out the head that leaves now
            if (DEPTH > 1) begin : gen_read
                assign entry          = {fill_select[b], b[1:0]};
                assign bank_held      = hold[b] | hold[b + 4];
                assign bank_capture   = capture[b] | capture[b + 4];
                wire   lower_behind = capture[b] | (hold[b] & ~(head_here & ~empty_select[b]));
                wire   upper_behind = capture[b + 4] | (hold[b + 4] & ~(head_here & empty_select[b]));

                assign bank_behind[b]      = lower_behind | upper_behind;
                assign bank_both[b]        = (hold[b] | capture[b]) & (hold[b + 4] | capture[b + 4]);
                assign bank_both_behind[b] = lower_behind & upper_behind;
            end else begin : gen_read
                assign entry          = b[1:0];
                assign bank_held      = hold[b];
                assign bank_capture   = capture[b];
                assign bank_behind[b] = bank_capture | (hold[b] & ~head_here);
                assign bank_both[b]        = 1'b1;
                assign bank_both_behind[b] = 1'b1;
            end
        end
    endgenerate

    // a bank is asked for in the next cycle when its next beat is addressed and
    // its entry is free by then. A read may also go to an entry whose beat is
    // about to leave, because the beat leaves in the cycle of the read or is
    // found still there, in which case the data is not captured and the read
    // is asked for again. That widens the window of every beat to 4 DEPTH - 1
    // cycles.
    generate
        if (DIRECT_OUTPUT) begin : gen_direct
            // out_ready comes from a register, so the request can use this
            // cycle's pop. A held head is read again in every cycle until it
            // leaves.
            wire [1:0] head_next = pop ? second_bank : head_bank;

            for (b = 0; b < 4; b = b + 1) begin : gen_want
                wire addressed = (next_valid[b] & ~bank_take[b]) | bank_alloc[b];
                wire occupied = fill_kept[b] | fill_capture[b];

                always @(*)
                    want[b] = addressed & (~occupied | (head_next == b));
            end

            // the output reaches its port through registers only, so the first
            // beat of a unit leaves only once the four beats behind it have
            // been read, or the unit has fewer. A unit that starts from idle, or on the
            // banks that the last one ended on, would otherwise leave those
            // beats less than three cycles. A bank that still holds an earlier
            // beat counts as read, since all earlier units have left, except
            // the head that leaves now. The decision is registered for the
            // head of the next cycle, to keep out_valid short.
            // The fourth beat is in the first one's bank, so that bank must
            // hold two beats. Where a unit starts on the bank that the last one
            // ended on, that beat can be read only once the last beat has left,
            // and waiting for it here keeps the wait out of the unit.
            wire       unit_addressed = (lasts_queued != 4'd0);
            wire       next_unit_addressed = (lasts_queued >= 4'd2);
            wire       stay_second = second_valid ? bank_read[second_bank] : unit_addressed;
            wire       stay_third = (order_count >= 3) ? bank_read[third_bank] : unit_addressed;
            wire       stay_fourth = (order_count >= 4) ? bank_read[fourth_bank] : unit_addressed;
            wire       move_second = (order_count >= 3) ? bank_behind[third_bank] : next_unit_addressed;
            wire       move_third = (order_count >= 4) ? bank_behind[fourth_bank] : next_unit_addressed;
            wire       move_fourth = (order_count >= 5) ? bank_behind[fifth_bank] : next_unit_addressed;
            wire       stay_fifth = (order_count < 5) ? unit_addressed :
                                    (fifth_bank == head_bank) ? bank_both[head_bank] : bank_read[fifth_bank];
            wire       move_fifth = (order_count < 6) ? next_unit_addressed :
                                    (sixth_bank == second_bank) ? bank_both_behind[second_bank] : bank_behind[sixth_bank];
            reg        start_allowed;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    start_allowed <= 1'b0;
                else if (pop)
                    start_allowed <= move_second & move_third & move_fourth & move_fifth;
                else
                    start_allowed <= stay_second & stay_third & stay_fourth & stay_fifth;
            end

            assign start_ok = ~head_first | start_allowed;

            // a started unit leaves a beat in every cycle that the port is
            // ready. The flag feeds only the assertion, so synthesis removes
            // it with the assertion.
            reg        unit_open;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    unit_open <= 1'b0;
                else if (pop)
                    unit_open <= ~out_last;
            end

            always @(posedge clk) begin
                if (rst_n && unit_open && out_ready && !head_ready)
                    assert (1'b0);
            end

            // a bank whose next beat is at most six places from the head, so
            // that it has four cycles left, asks to go first. That is the case
            // when the bank holds no beat, or when its held beats are all
            // among the first three places, as where a unit starts on the
            // bank that the last one ended on. A read into an entry whose beat
            // stays this cycle can capture only if that beat leaves in the
            // next one, so it never goes first. A port held by out_ready would
            // otherwise take the bank from R0 in every cycle of the stall.
            for (b = 0; b < 4; b = b + 1) begin : gen_urgent
                wire [1:0] near = {1'b0, head_bank == b} + {1'b0, second_valid & (second_bank == b)} +
                                  {1'b0, (order_count >= 3) & (third_bank == b)};
                wire [1:0] held;

                if (DEPTH > 1) begin : gen_held
                    assign held = {1'b0, hold[b] | capture[b]} + {1'b0, hold[b + 4] | capture[b + 4]};
                end else begin : gen_held
                    assign held = {1'b0, bank_read[b]};
                end

                assign urgent[b] = want[b] & (near >= held) & ~fill_kept[b];
            end
        end else begin : gen_queued
            // the request is formed from registers only. An early read goes to
            // the head or to the beat behind a head that can leave now, and a
            // lost one holds further early reads until the next beat leaves.
            // The consumer collects beats before it sends them, so a unit
            // starts at once.
            reg guess_blocked;

            for (b = 0; b < 4; b = b + 1) begin : gen_want
                wire occupied = fill_held[b] | fill_capture[b];
                wire at_head = (head_bank == b);
                wire behind_head = second_valid & (second_bank == b) & (head_bank != b) & head_ready;
                wire early = ~guess_blocked & (at_head | behind_head);
                wire addressed = next_valid[b] | bank_alloc[b];

                always @(*)
                    want[b] = ~grant[b] & addressed & (~occupied | early);
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    guess_blocked <= 1'b0;
                else if (pop)
                    guess_blocked <= 1'b0;
                else if (|(grant & fill_kept))
                    guess_blocked <= 1'b1;
            end

            assign start_ok = 1'b1;
            assign urgent = 4'd0;
        end
    endgenerate

    assign req_ready = ~gen_active;
    assign read_row  = entry_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_active <= 1'b0;
            gen_slot   <= 5'd0;
            gen_beat   <= 5'd0;
            gen_left   <= 6'd0;
        end else if (request_take | allocate) begin
            gen_active <= ~source_done;
            gen_slot   <= source_slot;
            gen_beat   <= source_beat + beat_step;
            gen_left   <= source_left - {1'b0, beat_step};
        end
    end

    // consumption order. The pop selects between two sums that are ready
    // before it, because out_ready of R0 arrives late.
    integer position;
    wire [ORDER_BITS:0] count_added = order_count + {{(ORDER_BITS-1){1'b0}}, beat_step[1:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order        <= {(2*ORDER){1'b0}};
            order_head   <= {ORDER_BITS{1'b0}};
            head_bank    <= 2'd0;
            order_tail   <= {ORDER_BITS{1'b0}};
            order_count  <= {(ORDER_BITS+1){1'b0}};
            head_first   <= 1'b1;
            lasts_queued <= 4'd0;
        end else begin
            // constant-index writes, because a variable part-select on the
            // left reads back wrongly in Verilator once Yosys has flattened it
            for (position = 0; position < ORDER; position = position + 1) begin
                if (allocate && order_tail == position[ORDER_BITS-1:0])
                    order[2*position +: 2] <= first_bank;
                if (allocate_other && tail_following == position[ORDER_BITS-1:0])
                    order[2*position +: 2] <= other_bank;
            end
            order_tail <= order_tail + {{(ORDER_BITS-2){1'b0}}, beat_step[1:0]};
            if (pop)
                order_head <= head_following;
            if ((order_count == 0) | (pop & (order_count == 1)))
                head_bank <= first_bank;
            else if (pop)
                head_bank <= second_bank;
            order_count <= pop ? count_added - 1'd1 : count_added;
            if (pop)
                head_first <= out_last;
            if (source_done & ~(pop & out_last))
                lasts_queued <= lasts_queued + 4'd1;
            else if ((pop & out_last) & ~source_done)
                lasts_queued <= lasts_queued - 4'd1;
        end
    end

    // bank state
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            wire gclk_row;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    next_valid[b]   <= 1'b0;
                    next_last[b]    <= 1'b0;
                    flight_last[b]  <= 1'b0;
                    fill_select[b]  <= 1'b0;
                    empty_select[b] <= 1'b0;
                end else begin
                    if (bank_alloc[b])
                        next_valid[b] <= 1'b1;
                    else if (bank_take[b])
                        next_valid[b] <= 1'b0;
                    if (bank_alloc[b])
                        next_last[b] <= alloc_first[b] ? first_last : other_last;
                    if (grant[b])
                        flight_last[b] <= next_last[b];
                    if (bank_take[b] && DEPTH > 1)
                        fill_select[b] <= ~fill_select[b];
                    if (pop && head_bank == b && DEPTH > 1)
                        empty_select[b] <= ~empty_select[b];
                end
            end

            clock_gate u_gate_row (.clk(clk), .enable(bank_alloc[b]), .test_enable(scan_en), .gated_clk(gclk_row));

            always @(posedge gclk_row or negedge rst_n) begin
                if (!rst_n)
                    entry_row[8*b +: 8] <= 8'd0;
                else
                    entry_row[8*b +: 8] <= alloc_first[b] ? first_row : other_row;
            end
        end
    endgenerate

    // entries
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : gen_level
            for (b = 0; b < 4; b = b + 1) begin : gen_entry
                localparam N = 4 * e + b;
                wire load = bank_take[b] & ((DEPTH == 1) | (fill_select[b] == e));
                wire gclk_lo;
                wire gclk_hi;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        hold[N]      <= 1'b0;
                        hold_last[N] <= 1'b0;
                        capture[N]   <= 1'b0;
                    end else begin
                        capture[N] <= load;
                        if (capture[N])
                            hold[N] <= 1'b1;
                        else if (entry_pop[N])
                            hold[N] <= 1'b0;
                        if (capture[N])
                            hold_last[N] <= flight_last[b];
                    end
                end

                // the hi gate takes a copy of the capture flag, because the lo
                // and hi macros of a bank sit about 1.1 mm apart. The copy is
                // kept, since synthesis merges equal flip-flops.
                (* keep *)
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        capture_hi[N] <= 1'b0;
                    else
                        capture_hi[N] <= load;
                end

                clock_gate u_gate_lo (.clk(clk), .enable(capture[N]), .test_enable(scan_en), .gated_clk(gclk_lo));
                clock_gate u_gate_hi (.clk(clk), .enable(capture_hi[N]), .test_enable(scan_en), .gated_clk(gclk_hi));

                always @(posedge gclk_lo or negedge rst_n) begin
                    if (!rst_n)
                        entry_data[128*N +: 64] <= 64'd0;
                    else
                        entry_data[128*N +: 64] <= sram_rdata[128*b +: 64];
                end

                always @(posedge gclk_hi or negedge rst_n) begin
                    if (!rst_n)
                        entry_data[128*N+64 +: 64] <= 64'd0;
                    else
                        entry_data[128*N+64 +: 64] <= sram_rdata[128*b+64 +: 64];
                end
            end
        end
    endgenerate

    // the data select: a one-hot copy of the head entry for the low and one
    // for the high halves of the entries, registered from the head's next
    // value, so that each select bit sits beside the 64 data bits that it
    // gates (the lo and hi macros of a bank sit about 1.1 mm apart) and no
    // select tree crosses the core ahead of the data. The pop, which comes
    // late, picks between two values that are ready before it. The copies are
    // kept, since synthesis merges equal flip-flops.
    localparam [3:0] POP_FLIP = (DEPTH > 1) ? 4'd1 : 4'd0;
    wire [3:0] popped_select = empty_select ^ (POP_FLIP << head_bank);
    wire [ENTRY_BITS-1:0] entry_start;
    wire [ENTRY_BITS-1:0] entry_popped;

    generate
        if (DEPTH > 1) begin : gen_select_two
            assign entry_start  = {empty_select[first_bank], first_bank};
            assign entry_popped = (order_count == 1) ? {popped_select[first_bank], first_bank} :
                                                       {popped_select[second_bank], second_bank};
        end else begin : gen_select_one
            assign entry_start  = first_bank;
            assign entry_popped = (order_count == 1) ? first_bank : second_bank;
        end
    endgenerate

    wire [ENTRIES-1:0] select_start  = {{(ENTRIES-1){1'b0}}, 1'b1} << entry_start;
    wire [ENTRIES-1:0] select_popped = {{(ENTRIES-1){1'b0}}, 1'b1} << entry_popped;
    wire               select_new    = (order_count == 0);
    reg  [ENTRIES-1:0] data_select_lo;
    reg  [ENTRIES-1:0] data_select_hi;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            data_select_lo <= {{(ENTRIES-1){1'b0}}, 1'b1};
        else if (pop)
            data_select_lo <= select_popped;
        else if (select_new)
            data_select_lo <= select_start;
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            data_select_hi <= {{(ENTRIES-1){1'b0}}, 1'b1};
        else if (pop)
            data_select_hi <= select_popped;
        else if (select_new)
            data_select_hi <= select_start;
    end

    reg [127:0] data_gathered;
    integer     entry_index;

    always @(*) begin
        data_gathered = 128'd0;
        for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin
            data_gathered[63:0]   = data_gathered[63:0] |
                                    (entry_data[128*entry_index +: 64] & {64{data_select_lo[entry_index]}});
            data_gathered[127:64] = data_gathered[127:64] |
                                    (entry_data[128*entry_index+64 +: 64] & {64{data_select_hi[entry_index]}});
        end
    end

    assign out_valid = head_ready;
    assign out_data  = data_gathered;
    assign out_last  = hold_last[head_entry];

    // a granted bank always has an addressed beat, and no entry is read while
    // its last read is being captured
    always @(posedge clk) begin
        if (rst_n)
            assert ((grant & ~next_valid) == 4'd0);
        if (rst_n)
            assert ((grant & fill_capture) == 4'd0);
        // the data select is the head entry, one-hot, in both copies
        if (rst_n)
            assert (data_select_lo == ({{(ENTRIES-1){1'b0}}, 1'b1} << head_entry));
        if (rst_n)
            assert (data_select_hi == ({{(ENTRIES-1){1'b0}}, 1'b1} << head_entry));
    end

endmodule
