module prp_walker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         aw_valid,
    input  wire [1:0]   aw_dest,
    input  wire [7:0]   aw_row,
    input  wire [3:0]   aw_mask,
    input  wire [127:0] aw_data,

    input  wire         list_valid,
    output wire         list_ready,
    input  wire [5:0]   list_id,
    input  wire [63:0]  list_addr,
    input  wire [5:0]   list_entries,
    output reg          list_done,
    output reg          list_err,
    input  wire         list_free_valid,
    input  wire [5:0]   list_free_id,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire         job_to_host,
    input  wire [5:0]   job_id,
    input  wire [63:0]  job_prp1,
    input  wire [63:0]  job_prp2,
    input  wire [16:0]  job_offset,
    input  wire [9:0]   job_bytes,
    input  wire [4:0]   job_slot,

    output wire         move_end_valid,
    input  wire         move_end_ready,
    output reg  [4:0]   move_end_slot,
    output wire         move_end_err,

    output reg          prp_rd_valid,
    input  wire         prp_rd_ready,
    output reg  [63:0]  prp_rd_addr,
    output reg  [12:0]  prp_rd_bytes,
    output reg  [1:0]   prp_rd_dest,
    output reg  [13:0]  prp_rd_dest_addr,
    output reg  [6:0]   prp_rd_owner,

    input  wire         rd_end_valid,
    input  wire [6:0]   rd_end_owner,
    input  wire [1:0]   rd_end_dest,
    input  wire [13:0]  rd_end_dest_addr,
    input  wire         rd_end_err,

    output reg          wr_req_valid,
    input  wire         wr_req_ready,
    output reg  [63:0]  wr_req_addr,
    output reg  [12:0]  wr_req_bytes,
    output reg  [4:0]   wr_req_slot,
    output reg  [8:0]   wr_req_offset,
    output reg  [6:0]   wr_req_owner,

    input  wire         wr_end_valid,
    input  wire [6:0]   wr_end_owner,
    input  wire [4:0]   wr_end_slot,

    input  wire         ctrl_clear
);

    integer i;

    // prp cache, two entries a row, 16 regions of 32 entries
    wire         aw_hit = aw_valid & (aw_dest == 2'd2);
    wire [63:0]  cache_rdata_lo;
    wire [63:0]  cache_rdata_hi;
    wire         list_cache_req;
    wire         job_cache_req;
    wire [7:0]   list_cache_row;
    wire [7:0]   job_cache_row;
    wire         list_cache_grant = ~aw_hit & list_cache_req;
    wire         job_cache_grant = ~aw_hit & ~list_cache_req & job_cache_req;
    wire         cache_enable = aw_hit | list_cache_req | job_cache_req;
    wire [7:0]   cache_addr = aw_hit ? aw_row : (list_cache_req ? list_cache_row : job_cache_row);
    wire [127:0] cache_mask = {{32{aw_mask[3]}}, {32{aw_mask[2]}}, {32{aw_mask[1]}}, {32{aw_mask[0]}}};

    sram_256x64 prp_cache_lo (
        .clk   (clk),
        .enable(cache_enable),
        .write (aw_hit),
        .addr  (cache_addr),
        .wdata (aw_data[63:0]),
        .mask  (cache_mask[63:0]),
        .rdata (cache_rdata_lo)
    );

    sram_256x64 prp_cache_hi (
        .clk   (clk),
        .enable(cache_enable),
        .write (aw_hit),
        .addr  (cache_addr),
        .wdata (aw_data[127:64]),
        .mask  (cache_mask[127:64]),
        .rdata (cache_rdata_hi)
    );

    reg          cache_captured;
    reg  [127:0] cache_row;
    wire         cache_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cache_captured <= 1'b0;
        else
            cache_captured <= list_cache_grant | job_cache_grant;
    end

    clock_gate u_gate_cache (.clk(clk), .enable(cache_captured), .test_enable(scan_en), .gated_clk(cache_clk));

    always @(posedge cache_clk or negedge rst_n) begin
        if (!rst_n)
            cache_row <= 128'd0;
        else
            cache_row <= {cache_rdata_hi, cache_rdata_lo};
    end

    // region table
    reg  [15:0] region_busy;
    reg  [5:0]  region_id [0:15];
    reg         region_free_found;
    reg  [3:0]  region_free;

    always @* begin
        region_free_found = 1'b0;
        region_free = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (!region_busy[i]) begin
                region_free_found = 1'b1;
                region_free = i[3:0];
            end
        end
    end

    // list fetch
    localparam [2:0] LIST_IDLE    = 3'd0;
    localparam [2:0] LIST_FIRST   = 3'd1;
    localparam [2:0] LIST_WAIT    = 3'd2;
    localparam [2:0] LIST_POINTER = 3'd3;
    localparam [2:0] LIST_CAPTURE = 3'd4;
    localparam [2:0] LIST_SECOND  = 3'd5;
    localparam [2:0] LIST_FINISH  = 3'd6;

    reg  [2:0]  list_state;
    reg  [3:0]  list_region;
    reg  [5:0]  list_owner;
    reg  [63:0] list_next_addr;
    reg  [5:0]  list_total;
    reg  [5:0]  list_first;
    reg         list_second;
    reg         list_failed;
    reg  [12:0] list_rd_bytes;
    reg  [13:0] list_rd_dest_addr;

    wire [9:0]  list_room = 10'd512 - {1'b0, list_addr[11:3]};
    wire [5:0]  list_pointer_index = list_first - 6'd1;
    wire        list_end = rd_end_valid & (rd_end_dest == 2'd2);

    assign list_ready = (list_state == LIST_IDLE) & region_free_found;
    assign list_cache_req = (list_state == LIST_POINTER);
    assign list_cache_row = {list_region, list_pointer_index[4:1]};

    wire list_accept = list_valid & list_ready;
    wire list_addr_clk;

    clock_gate u_gate_list (.clk(clk), .enable(list_accept | (list_state == LIST_SECOND)), .test_enable(scan_en), .gated_clk(list_addr_clk));

    always @(posedge list_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            list_next_addr <= 64'd0;
            list_owner <= 6'd0;
            list_total <= 6'd0;
            list_region <= 4'd0;
        end else if (list_accept) begin
            list_next_addr <= list_addr;
            list_owner <= list_id;
            list_total <= list_entries;
            list_region <= region_free;
        end else begin
            list_next_addr <= list_pointer_index[0] ? cache_row[127:64] : cache_row[63:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_state <= LIST_IDLE;
            list_first <= 6'd0;
            list_second <= 1'b0;
            list_failed <= 1'b0;
            list_rd_bytes <= 13'd0;
            list_rd_dest_addr <= 14'd0;
            list_done <= 1'b0;
            list_err <= 1'b0;
        end else if (ctrl_clear) begin
            list_state <= LIST_IDLE;
            list_done <= 1'b0;
        end else begin
            list_done <= 1'b0;
            case (list_state)
                LIST_IDLE: begin
                    if (list_accept) begin
                        list_second <= 1'b0;
                        list_failed <= 1'b0;
                        if ({4'd0, list_entries} > list_room)
                            list_first <= list_room[5:0];
                        else
                            list_first <= list_entries;
                        list_state <= LIST_FIRST;
                    end
                end
                LIST_FIRST: begin
                    list_rd_bytes <= {4'd0, list_first, 3'd0};
                    list_rd_dest_addr <= {2'd0, list_region, 8'd0};
                    list_state <= LIST_WAIT;
                end
                LIST_WAIT: begin
                    if (list_end) begin
                        if (rd_end_err) begin
                            list_failed <= 1'b1;
                            list_state <= LIST_FINISH;
                        end else if (!list_second && list_first != list_total) begin
                            list_state <= LIST_POINTER;
                        end else begin
                            list_state <= LIST_FINISH;
                        end
                    end
                end
                LIST_POINTER: begin
                    if (list_cache_grant)
                        list_state <= LIST_CAPTURE;
                end
                LIST_CAPTURE: begin
                    list_state <= LIST_SECOND;
                end
                LIST_SECOND: begin
                    list_second <= 1'b1;
                    list_rd_bytes <= {4'd0, list_total - list_first + 6'd1, 3'd0};
                    list_rd_dest_addr <= {2'd0, list_region, list_pointer_index[4:0], 3'd0};
                    list_state <= LIST_WAIT;
                end
                default: begin
                    list_done <= 1'b1;
                    list_err <= list_failed;
                    list_state <= LIST_IDLE;
                end
            endcase
        end
    end

    wire list_claims_region = list_accept;
    wire list_frees_region = (list_state == LIST_FINISH) & list_failed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_busy <= 16'd0;
        end else if (ctrl_clear) begin
            region_busy <= 16'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                if (list_claims_region && region_free == i[3:0])
                    region_busy[i] <= 1'b1;
                else if (list_frees_region && list_region == i[3:0])
                    region_busy[i] <= 1'b0;
                else if (list_free_valid && region_id[i] == list_free_id)
                    region_busy[i] <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 16; i = i + 1)
                region_id[i] <= 6'd0;
        end else if (list_claims_region) begin
            region_id[region_free] <= list_id;
        end
    end

    // host transfers of one slot, split at a host page
    localparam [3:0] JOB_IDLE     = 4'd0;
    localparam [3:0] JOB_PLAN     = 4'd1;
    localparam [3:0] JOB_RESOLVE  = 4'd2;
    localparam [3:0] JOB_READ     = 4'd3;
    localparam [3:0] JOB_CAPTURE  = 4'd4;
    localparam [3:0] JOB_PICK     = 4'd5;
    localparam [3:0] JOB_ISSUE    = 4'd6;
    localparam [3:0] JOB_WAIT     = 4'd7;
    localparam [3:0] JOB_FAIL     = 4'd8;

    reg  [3:0]  job_state;
    reg         work_to_host;
    reg  [5:0]  work_id;
    reg  [63:0] work_prp1;
    reg  [63:0] work_prp2;
    reg  [17:0] work_position;
    reg  [9:0]  work_bytes;
    reg  [4:0]  work_slot;
    reg  [5:0]  work_page;
    reg  [11:0] work_page_offset;
    reg  [9:0]  work_first_bytes;
    reg  [9:0]  work_second_bytes;
    reg         work_segment;
    reg         work_list;
    reg  [3:0]  work_region;
    reg  [51:0] work_base;

    assign job_ready = (job_state == JOB_IDLE);
    wire job_accept = job_valid & job_ready;
    wire job_clk;

    clock_gate u_gate_job (.clk(clk), .enable(job_accept), .test_enable(scan_en), .gated_clk(job_clk));

    always @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_to_host <= 1'b0;
            work_id <= 6'd0;
            work_prp1 <= 64'd0;
            work_prp2 <= 64'd0;
            work_position <= 18'd0;
            work_bytes <= 10'd0;
            work_slot <= 5'd0;
        end else begin
            work_to_host <= job_to_host;
            work_id <= job_id;
            work_prp1 <= job_prp1;
            work_prp2 <= job_prp2;
            work_position <= {6'd0, job_prp1[11:0]} + {1'b0, job_offset};
            work_bytes <= job_bytes;
            work_slot <= job_slot;
        end
    end

    reg       region_hit;
    reg [3:0] region_match;

    always @* begin
        region_hit = 1'b0;
        region_match = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (region_busy[i] && region_id[i] == work_id) begin
                region_hit = 1'b1;
                region_match = i[3:0];
            end
        end
    end

    wire [12:0] plan_room = 13'd4096 - {1'b0, work_position[11:0]};
    wire        plan_split = {3'd0, work_bytes} > plan_room;

    // page being resolved, and its list entry when the command has a list
    wire [5:0]  resolve_page = work_page + {5'd0, work_segment};
    wire [5:0]  resolve_entry = resolve_page - 6'd1;
    wire        resolve_direct = (resolve_page == 6'd0) | (~work_list & (resolve_page == 6'd1));
    wire [5:0]  last_page = work_page + {5'd0, work_second_bytes != 10'd0};
    wire        resolve_bad = ~work_segment & ((work_list & (last_page > 6'd32)) | (~work_list & (last_page > 6'd1)));

    assign job_cache_req = (job_state == JOB_READ);
    assign job_cache_row = {work_region, resolve_entry[4:1]};

    wire base_clk;
    wire base_load = ((job_state == JOB_RESOLVE) & resolve_direct) | (job_state == JOB_PICK);

    clock_gate u_gate_base (.clk(clk), .enable(base_load), .test_enable(scan_en), .gated_clk(base_clk));

    // the entry's own offset bits are dropped here, which is where an offset check would sit
    always @(posedge base_clk or negedge rst_n) begin
        if (!rst_n)
            work_base <= 52'd0;
        else if (job_state == JOB_PICK)
            work_base <= resolve_entry[0] ? cache_row[127:76] : cache_row[63:12];
        else if (resolve_page == 6'd0)
            work_base <= work_prp1[63:12];
        else
            work_base <= work_prp2[63:12];
    end

    wire        segment_grant;
    wire [63:0] segment_addr = {work_base, work_segment ? 12'd0 : work_page_offset};
    wire [9:0]  segment_bytes = work_segment ? work_second_bytes : work_first_bytes;
    wire [8:0]  segment_slot_offset = work_segment ? work_first_bytes[8:0] : 9'd0;
    wire        segment_last = work_segment | (work_second_bytes == 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_state <= JOB_IDLE;
            work_page <= 6'd0;
            work_page_offset <= 12'd0;
            work_first_bytes <= 10'd0;
            work_second_bytes <= 10'd0;
            work_segment <= 1'b0;
            work_list <= 1'b0;
            work_region <= 4'd0;
        end else if (ctrl_clear) begin
            job_state <= JOB_IDLE;
        end else begin
            case (job_state)
                JOB_IDLE: begin
                    if (job_accept)
                        job_state <= JOB_PLAN;
                end
                JOB_PLAN: begin
                    work_page <= work_position[17:12];
                    work_page_offset <= work_position[11:0];
                    work_segment <= 1'b0;
                    work_list <= region_hit;
                    work_region <= region_match;
                    if (plan_split) begin
                        work_first_bytes <= plan_room[9:0];
                        work_second_bytes <= work_bytes - plan_room[9:0];
                    end else begin
                        work_first_bytes <= work_bytes;
                        work_second_bytes <= 10'd0;
                    end
                    job_state <= JOB_RESOLVE;
                end
                JOB_RESOLVE: begin
                    if (resolve_bad)
                        job_state <= JOB_FAIL;
                    else if (resolve_direct)
                        job_state <= JOB_ISSUE;
                    else
                        job_state <= JOB_READ;
                end
                JOB_READ: begin
                    if (job_cache_grant)
                        job_state <= JOB_CAPTURE;
                end
                JOB_CAPTURE: begin
                    job_state <= JOB_PICK;
                end
                JOB_PICK: begin
                    job_state <= JOB_ISSUE;
                end
                JOB_ISSUE: begin
                    job_state <= JOB_WAIT;
                end
                JOB_WAIT: begin
                    if (segment_grant) begin
                        if (segment_last) begin
                            job_state <= JOB_IDLE;
                        end else begin
                            work_segment <= 1'b1;
                            job_state <= JOB_RESOLVE;
                        end
                    end
                end
                default: begin
                    job_state <= JOB_IDLE;
                end
            endcase
        end
    end

    // request outputs
    wire segment_rd_load = (job_state == JOB_ISSUE) & ~work_to_host;
    wire segment_wr_load = (job_state == JOB_ISSUE) & work_to_host;
    wire list_rd_load = (list_state == LIST_FIRST) | (list_state == LIST_SECOND);
    reg  segment_rd_pending;
    reg  list_rd_pending;
    wire rd_accept = prp_rd_valid & prp_rd_ready;
    wire wr_accept = wr_req_valid & wr_req_ready;
    wire rd_clk;
    wire wr_clk;

    // the list engine asks once per fetch and the job engine once per segment, never both at once from the same engine
    reg  rd_from_list;
    wire rd_load_list = ~prp_rd_valid & list_rd_pending;
    wire rd_load_segment = ~prp_rd_valid & ~list_rd_pending & segment_rd_pending;

    assign segment_grant = (rd_accept & ~rd_from_list) | wr_accept;

    clock_gate u_gate_rd (.clk(clk), .enable(rd_load_list | rd_load_segment), .test_enable(scan_en), .gated_clk(rd_clk));
    clock_gate u_gate_wr (.clk(clk), .enable(segment_wr_load), .test_enable(scan_en), .gated_clk(wr_clk));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_rd_pending <= 1'b0;
            list_rd_pending <= 1'b0;
            prp_rd_valid <= 1'b0;
            wr_req_valid <= 1'b0;
        end else if (ctrl_clear) begin
            segment_rd_pending <= 1'b0;
            list_rd_pending <= 1'b0;
            prp_rd_valid <= 1'b0;
            wr_req_valid <= 1'b0;
        end else begin
            if (list_rd_load)
                list_rd_pending <= 1'b1;
            else if (rd_load_list)
                list_rd_pending <= 1'b0;
            if (segment_rd_load)
                segment_rd_pending <= 1'b1;
            else if (rd_load_segment)
                segment_rd_pending <= 1'b0;
            if (rd_load_list || rd_load_segment)
                prp_rd_valid <= 1'b1;
            else if (rd_accept)
                prp_rd_valid <= 1'b0;
            if (segment_wr_load)
                wr_req_valid <= 1'b1;
            else if (wr_accept)
                wr_req_valid <= 1'b0;
        end
    end

    always @(posedge rd_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_from_list <= 1'b0;
            prp_rd_addr <= 64'd0;
            prp_rd_bytes <= 13'd0;
            prp_rd_dest <= 2'd0;
            prp_rd_dest_addr <= 14'd0;
            prp_rd_owner <= 7'd0;
        end else if (rd_load_list) begin
            rd_from_list <= 1'b1;
            prp_rd_addr <= list_next_addr;
            prp_rd_bytes <= list_rd_bytes;
            prp_rd_dest <= 2'd2;
            prp_rd_dest_addr <= list_rd_dest_addr;
            prp_rd_owner <= {1'b0, list_owner};
        end else begin
            rd_from_list <= 1'b0;
            prp_rd_addr <= segment_addr;
            prp_rd_bytes <= {3'd0, segment_bytes};
            prp_rd_dest <= 2'd0;
            prp_rd_dest_addr <= {work_slot, segment_slot_offset};
            prp_rd_owner <= {1'b0, work_id};
        end
    end

    always @(posedge wr_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_req_addr <= 64'd0;
            wr_req_bytes <= 13'd0;
            wr_req_slot <= 5'd0;
            wr_req_offset <= 9'd0;
            wr_req_owner <= 7'd0;
        end else begin
            wr_req_addr <= segment_addr;
            wr_req_bytes <= {3'd0, segment_bytes};
            wr_req_slot <= work_slot;
            wr_req_offset <= segment_slot_offset;
            wr_req_owner <= {1'b0, work_id};
        end
    end

    // per slot count of segments still open
    reg  [1:0]  slot_pending [0:31];
    reg  [31:0] slot_failed;
    reg  [31:0] slot_finished;

    wire        arm = (job_state == JOB_PLAN);
    wire [1:0]  arm_count = plan_split ? 2'd2 : 2'd1;
    wire        fail = (job_state == JOB_FAIL);
    wire        read_end = rd_end_valid & (rd_end_dest == 2'd0);
    wire [4:0]  read_end_slot = rd_end_dest_addr[13:9];
    reg         move_found;
    reg  [4:0]  move_next;

    always @* begin
        move_found = 1'b0;
        move_next = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (slot_finished[i]) begin
                move_found = 1'b1;
                move_next = i[4:0];
            end
        end
    end

    wire move_taken = move_end_valid & move_end_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 32; i = i + 1)
                slot_pending[i] <= 2'd0;
            slot_failed <= 32'd0;
            slot_finished <= 32'd0;
        end else if (ctrl_clear) begin
            for (i = 0; i < 32; i = i + 1)
                slot_pending[i] <= 2'd0;
            slot_failed <= 32'd0;
            slot_finished <= 32'd0;
        end else begin
            for (i = 0; i < 32; i = i + 1) begin
                if (arm && work_slot == i[4:0]) begin
                    slot_pending[i] <= arm_count;
                    slot_failed[i] <= 1'b0;
                end else if (fail && work_slot == i[4:0]) begin
                    slot_pending[i] <= 2'd0;
                    slot_failed[i] <= 1'b1;
                    slot_finished[i] <= 1'b1;
                end else if ((read_end && read_end_slot == i[4:0]) || (wr_end_valid && wr_end_slot == i[4:0])) begin
                    slot_pending[i] <= slot_pending[i] - 2'd1;
                    if (read_end && read_end_slot == i[4:0] && rd_end_err)
                        slot_failed[i] <= 1'b1;
                    if (slot_pending[i] == 2'd1)
                        slot_finished[i] <= 1'b1;
                end else if (move_taken && move_end_slot == i[4:0]) begin
                    slot_finished[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            move_end_slot <= 5'd0;
        else if (!move_end_valid || move_taken)
            move_end_slot <= move_next;
    end

    reg move_ready_flag;

    // the picked slot is registered, so the next pick waits one cycle after a take
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            move_ready_flag <= 1'b0;
        else if (ctrl_clear)
            move_ready_flag <= 1'b0;
        else if (move_taken)
            move_ready_flag <= 1'b0;
        else
            move_ready_flag <= move_found;
    end

    // the flag is only raised for a finished slot, and that slot stays
    // finished until it is taken, so the flag alone is the valid. The
    // 32-way select of slot_finished left the take path in cmd_exec.
    assign move_end_valid = move_ready_flag;

    always @(posedge clk) begin
        if (rst_n && (move_ready_flag != (move_ready_flag & slot_finished[move_end_slot])))
            assert (1'b0);
    end

    assign move_end_err = slot_failed[move_end_slot];

endmodule
