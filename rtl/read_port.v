module read_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [4:0]   req_slot,
    input  wire [4:0]   req_beat,
    input  wire [5:0]   req_count,
    input  wire [1:0]   grant_bank,
    output reg          want_valid,
    output reg  [1:0]   want_bank,
    output wire         read_en,
    output wire [7:0]   read_row,
    input  wire [511:0] sram_rdata,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last
);

    localparam EMPTY     = 2'd0;
    localparam ADDRESSED = 2'd1;
    localparam READING   = 2'd2;
    localparam FULL      = 2'd3;

    // one entry a bank, filled straight from the macro outputs
    reg         gen_active;
    reg  [4:0]  gen_slot;
    reg  [4:0]  gen_beat;
    reg  [5:0]  gen_left;
    reg  [7:0]  entry_state;
    reg  [31:0] entry_row;
    reg  [3:0]  entry_last;
    reg  [511:0] entry_data;
    reg  [3:0]  capture;
    reg  [3:0]  capture_hi;
    reg  [7:0]  order;
    reg  [1:0]  order_head;
    reg  [1:0]  order_tail;
    reg  [2:0]  order_count;

    wire        request_take = req_valid & ~gen_active;
    wire [1:0]  gen_bank = gen_beat[1:0];
    wire [7:0]  gen_row = {gen_slot, gen_beat[4:2]};
    wire        gen_last = (gen_left == 6'd1);
    wire [1:0]  gen_state = entry_state[2*gen_bank +: 2];
    wire        allocate = gen_active & (gen_state == EMPTY) & (order_count != 3'd4);
    wire [1:0]  grant_state = entry_state[2*grant_bank +: 2];
    wire        read_waiting = (grant_state == ADDRESSED);
    wire        read_direct = allocate & (gen_bank == grant_bank);
    reg  [1:0]  head_bank;

    // order positions wrap in two bits. A sum inside the part-select would be
    // 32 bits wide and index past order, which Verilator wraps and synthesis
    // reads as zero.
    wire [1:0]  head_following = order_head + 2'd1;
    wire [1:0]  head_state = entry_state[2*head_bank +: 2];
    wire        pop = (order_count != 3'd0) & (head_state == FULL) & out_ready;

    // bank of the oldest beat still to be read in the next cycle
    wire       read_now = read_waiting | read_direct;
    wire [1:0] gen_bank_next = request_take ? req_beat[1:0] : gen_bank + {1'b0, allocate};
    wire       gen_active_next = request_take | (gen_active & ~(allocate & gen_last));
    reg  [1:0] candidate_position;
    reg  [1:0] candidate_bank;
    reg        candidate_unread;
    integer    k;
    integer    position;

    always @(*) begin
        want_valid = 1'b0;
        want_bank  = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            candidate_position = order_head + k[1:0];
            candidate_bank   = order[2*candidate_position +: 2];
            candidate_unread = (k < order_count) & (entry_state[2*candidate_bank +: 2] == ADDRESSED) &
                               ~(read_now & (grant_bank == candidate_bank));
            if (candidate_unread) begin
                want_valid = 1'b1;
                want_bank  = candidate_bank;
            end
        end
        if (~want_valid) begin
            want_valid = (allocate & ~read_direct) | gen_active_next;
            want_bank  = (allocate & ~read_direct) ? gen_bank : gen_bank_next;
        end
    end

    assign req_ready = ~gen_active;
    assign read_en   = read_waiting | read_direct;
    assign read_row  = read_waiting ? entry_row[8*grant_bank +: 8] : gen_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_active <= 1'b0;
            gen_slot   <= 5'd0;
            gen_beat   <= 5'd0;
            gen_left   <= 6'd0;
        end else if (request_take) begin
            gen_active <= 1'b1;
            gen_slot   <= req_slot;
            gen_beat   <= req_beat;
            gen_left   <= req_count;
        end else if (allocate) begin
            gen_active <= ~gen_last;
            gen_beat   <= gen_beat + 5'd1;
            gen_left   <= gen_left - 6'd1;
        end
    end

    // consumption order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order       <= 8'd0;
            order_head  <= 2'd0;
            head_bank   <= 2'd0;
            order_tail  <= 2'd0;
            order_count <= 3'd0;
        end else begin
            // constant-index writes, because a variable part-select on the
            // left reads back wrongly in Verilator once Yosys has flattened it
            for (position = 0; position < 4; position = position + 1) begin
                if (allocate && order_tail == position[1:0])
                    order[2*position +: 2] <= gen_bank;
            end
            if (allocate)
                order_tail <= order_tail + 2'd1;
            if (pop)
                order_head <= order_head + 2'd1;
            if ((order_count == 3'd0) | (pop & (order_count == 3'd1)))
                head_bank <= gen_bank;
            else if (pop)
                head_bank <= order[2*head_following +: 2];
            if (allocate & ~pop)
                order_count <= order_count + 3'd1;
            else if (pop & ~allocate)
                order_count <= order_count - 3'd1;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_entry
            wire entry_alloc = allocate & (gen_bank == b);
            wire entry_read = read_en & (grant_bank == b);
            wire entry_pop = pop & (head_bank == b);
            wire gclk_lo;
            wire gclk_hi;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_state[2*b +: 2] <= EMPTY;
                    entry_row[8*b +: 8]   <= 8'd0;
                    entry_last[b]         <= 1'b0;
                    capture[b]            <= 1'b0;
                end else begin
                    capture[b] <= entry_read;
                    if (entry_read)
                        entry_state[2*b +: 2] <= READING;
                    else if (entry_alloc)
                        entry_state[2*b +: 2] <= ADDRESSED;
                    else if (capture[b])
                        entry_state[2*b +: 2] <= FULL;
                    else if (entry_pop)
                        entry_state[2*b +: 2] <= EMPTY;
                    if (entry_alloc) begin
                        entry_row[8*b +: 8] <= gen_row;
                        entry_last[b]       <= gen_last;
                    end
                end
            end

            // the hi gate takes a copy of the capture flag, because the lo
            // and hi macros of a bank sit about 1.1 mm apart. The copy is
            // kept, since synthesis merges equal flip-flops.
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    capture_hi[b] <= 1'b0;
                else
                    capture_hi[b] <= entry_read;
            end

            clock_gate u_gate_lo (.clk(clk), .enable(capture[b]), .test_enable(scan_en), .gated_clk(gclk_lo));
            clock_gate u_gate_hi (.clk(clk), .enable(capture_hi[b]), .test_enable(scan_en), .gated_clk(gclk_hi));

            always @(posedge gclk_lo or negedge rst_n) begin
                if (!rst_n)
                    entry_data[128*b +: 64] <= 64'd0;
                else
                    entry_data[128*b +: 64] <= sram_rdata[128*b +: 64];
            end

            always @(posedge gclk_hi or negedge rst_n) begin
                if (!rst_n)
                    entry_data[128*b+64 +: 64] <= 64'd0;
                else
                    entry_data[128*b+64 +: 64] <= sram_rdata[128*b+64 +: 64];
            end
        end
    endgenerate

    assign out_valid = (order_count != 3'd0) & (head_state == FULL);
    assign out_data  = entry_data[128*head_bank +: 128];
    assign out_last  = entry_last[head_bank];

endmodule
