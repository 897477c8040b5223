module cq_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cpl_valid,
    output wire         cpl_ready,
    input  wire [5:0]   cpl_id,
    input  wire [2:0]   cpl_queue,
    input  wire [15:0]  cpl_cid,
    input  wire [10:0]  cpl_status,
    input  wire [31:0]  cpl_dw0,
    output reg          cpl_posted_valid,
    output reg  [5:0]   cpl_posted_id,

    output reg  [2:0]   cq_queue,
    output reg          cq_advance,
    input  wire [63:0]  cq_addr,
    input  wire         cq_phase,
    input  wire         cq_full,
    input  wire [7:0]   cq_sq_head,

    output reg          cq_tlp_valid,
    input  wire         cq_tlp_ready,
    input  wire         cq_tlp_start,
    output reg  [63:0]  cq_tlp_addr,
    output reg  [127:0] cq_tlp_data,
    input  wire         cq_tlp_done,

    input  wire         admin_int_enable,
    input  wire [11:0]  io_cq_vector,
    input  wire [3:0]   io_cq_int_enable,
    input  wire [4:0]   intms,
    output reg          pcie_irq_req,
    output reg  [2:0]   pcie_irq_vector,
    input  wire         pcie_irq_ack,

    output reg          cq_posted_pulse,
    input  wire         ctrl_run,
    input  wire         ctrl_clear,
    output reg          cq_idle
);

    integer i;

    // input register
    reg         input_valid;
    reg  [63:0] input_word0;
    reg  [8:0]  input_word1;
    reg         input_second;
    wire        input_take = cpl_valid & cpl_ready;
    wire        input_clk;

    clock_gate u_gate_input (.clk(clk), .enable(input_take), .test_enable(scan_en), .gated_clk(input_clk));

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_word0 <= 64'd0;
            input_word1 <= 9'd0;
        end else begin
            input_word0 <= {5'd0, cpl_status, cpl_cid, cpl_dw0};
            input_word1 <= {cpl_queue, cpl_id};
        end
    end

    // staging pointers, 32 entries of two words
    reg  [5:0] stage_write_ptr;
    reg  [5:0] stage_read_ptr;
    wire       stage_full = (stage_write_ptr[4:0] == stage_read_ptr[4:0]) & (stage_write_ptr[5] != stage_read_ptr[5]);
    wire       stage_empty = (stage_write_ptr == stage_read_ptr);

    assign cpl_ready = ~input_valid & ~stage_full;

    wire        stage_write = input_valid;
    wire        post_read_req;
    wire        post_read_word;
    wire        post_read_grant = ~stage_write & post_read_req;
    wire [5:0]  stage_addr = stage_write ? {stage_write_ptr[4:0], input_second} : {stage_read_ptr[4:0], post_read_word};
    wire [63:0] stage_wdata = input_second ? {55'd0, input_word1} : input_word0;
    wire [63:0] stage_rdata;

    sram_64x64 cq_stage (
        .clk   (clk),
        .enable(stage_write | post_read_req),
        .write (stage_write),
        .addr  (stage_addr),
        .wdata (stage_wdata),
        .mask  ({64{1'b1}}),
        .rdata (stage_rdata)
    );

    wire post_pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_second <= 1'b0;
            stage_write_ptr <= 6'd0;
            stage_read_ptr <= 6'd0;
        end else if (ctrl_clear) begin
            input_valid <= 1'b0;
            input_second <= 1'b0;
            stage_write_ptr <= 6'd0;
            stage_read_ptr <= 6'd0;
        end else begin
            if (input_take) begin
                input_valid <= 1'b1;
                input_second <= 1'b0;
            end else if (input_valid && !input_second) begin
                input_second <= 1'b1;
            end else if (input_valid) begin
                input_valid <= 1'b0;
                input_second <= 1'b0;
                stage_write_ptr <= stage_write_ptr + 6'd1;
            end
            if (post_pop)
                stage_read_ptr <= stage_read_ptr + 6'd1;
        end
    end

    // posting
    localparam [3:0] POST_IDLE     = 4'd0;
    localparam [3:0] POST_READ0    = 4'd1;
    localparam [3:0] POST_CAPTURE0 = 4'd2;
    localparam [3:0] POST_READ1    = 4'd3;
    localparam [3:0] POST_CAPTURE1 = 4'd4;
    localparam [3:0] POST_VIEW     = 4'd5;
    localparam [3:0] POST_CHECK    = 4'd6;
    localparam [3:0] POST_OFFER    = 4'd7;
    localparam [3:0] POST_DONE     = 4'd8;
    localparam [3:0] POST_DROP     = 4'd9;

    reg  [3:0]  post_state;
    reg  [58:0] post_word0;
    reg  [8:0]  post_word1;
    reg         post_view_wait;
    reg         post_started;
    wire        word0_clk;
    wire        word1_clk;

    assign post_read_req = (post_state == POST_READ0) | (post_state == POST_READ1);
    assign post_read_word = (post_state == POST_READ1);
    assign post_pop = (post_state == POST_DONE) | (post_state == POST_DROP);

    clock_gate u_gate_word0 (.clk(clk), .enable(post_state == POST_CAPTURE0), .test_enable(scan_en), .gated_clk(word0_clk));
    clock_gate u_gate_word1 (.clk(clk), .enable(post_state == POST_CAPTURE1), .test_enable(scan_en), .gated_clk(word1_clk));

    always @(posedge word0_clk or negedge rst_n) begin
        if (!rst_n)
            post_word0 <= 59'd0;
        else
            post_word0 <= stage_rdata[58:0];
    end

    always @(posedge word1_clk or negedge rst_n) begin
        if (!rst_n)
            post_word1 <= 9'd0;
        else
            post_word1 <= stage_rdata[8:0];
    end

    wire [2:0]  post_queue = post_word1[8:6];
    wire [5:0]  post_id = post_word1[5:0];
    wire [31:0] entry_dw3 = {4'd0, post_word0[58:48], cq_phase, post_word0[47:32]};
    wire [31:0] entry_dw2 = {13'd0, post_queue, 8'd0, cq_sq_head};
    wire        offer_load = (post_state == POST_CHECK) & post_view_wait & ~cq_full & ctrl_run;
    wire        offer_clk;

    clock_gate u_gate_offer (.clk(clk), .enable(offer_load), .test_enable(scan_en), .gated_clk(offer_clk));

    always @(posedge offer_clk or negedge rst_n) begin
        if (!rst_n) begin
            cq_tlp_addr <= 64'd0;
            cq_tlp_data <= 128'd0;
        end else begin
            cq_tlp_addr <= cq_addr;
            cq_tlp_data <= {entry_dw3, entry_dw2, 32'd0, post_word0[31:0]};
        end
    end

    wire [1:0] io_index = post_queue[1:0] - 2'd1;
    wire [2:0] queue_vector = (post_queue == 3'd0) ? 3'd0 : io_cq_vector[3*io_index +: 3];
    wire       queue_interrupt = (post_queue == 3'd0) ? admin_int_enable : io_cq_int_enable[io_index];
    reg  [7:0] irq_pending;
    wire       entry_posted = (post_state == POST_DONE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_state <= POST_IDLE;
            post_view_wait <= 1'b0;
            post_started <= 1'b0;
            cq_queue <= 3'd0;
            cq_advance <= 1'b0;
            cq_tlp_valid <= 1'b0;
            cpl_posted_valid <= 1'b0;
            cpl_posted_id <= 6'd0;
            cq_posted_pulse <= 1'b0;
        end else if (ctrl_clear) begin
            post_state <= POST_IDLE;
            post_started <= 1'b0;
            cq_advance <= 1'b0;
            cq_tlp_valid <= 1'b0;
            cpl_posted_valid <= 1'b0;
            cq_posted_pulse <= 1'b0;
        end else begin
            cq_advance <= 1'b0;
            cpl_posted_valid <= 1'b0;
            cq_posted_pulse <= 1'b0;
            case (post_state)
                POST_IDLE: begin
                    if (!stage_empty)
                        post_state <= POST_READ0;
                end
                POST_READ0: begin
                    if (post_read_grant)
                        post_state <= POST_CAPTURE0;
                end
                POST_CAPTURE0: begin
                    post_state <= POST_READ1;
                end
                POST_READ1: begin
                    if (post_read_grant)
                        post_state <= POST_CAPTURE1;
                end
                POST_CAPTURE1: begin
                    post_state <= POST_VIEW;
                end
                POST_VIEW: begin
                    cq_queue <= post_queue;
                    post_view_wait <= 1'b0;
                    post_state <= POST_CHECK;
                end
                POST_CHECK: begin
                    // the queue view is registered twice, so its first cycle here is skipped
                    post_view_wait <= 1'b1;
                    if (!ctrl_run) begin
                        post_state <= POST_DROP;
                    end else if (post_view_wait && !cq_full) begin
                        cq_tlp_valid <= 1'b1;
                        post_started <= 1'b0;
                        post_state <= POST_OFFER;
                    end
                end
                POST_OFFER: begin
                    if (cq_tlp_start)
                        post_started <= 1'b1;
                    if (cq_tlp_ready) begin
                        cq_tlp_valid <= 1'b0;
                        cq_advance <= 1'b1;
                    end
                    // an entry that pcie_tx has not started is dropped once CC.EN is cleared,
                    // because bus master enable at 0 would hold it there and the disable with it
                    if (cq_tlp_done) begin
                        post_state <= POST_DONE;
                    end else if (!ctrl_run && !post_started && !cq_tlp_start) begin
                        cq_tlp_valid <= 1'b0;
                        post_state <= POST_DROP;
                    end
                end
                POST_DONE: begin
                    cpl_posted_valid <= 1'b1;
                    cpl_posted_id <= post_id;
                    cq_posted_pulse <= 1'b1;
                    post_state <= POST_IDLE;
                end
                default: begin
                    post_state <= POST_IDLE;
                end
            endcase
        end
    end

    // interrupts, lowest unmasked pending vector first
    wire [7:0] irq_mask = {3'd0, intms};
    wire [7:0] irq_ready = irq_pending & ~irq_mask;
    reg        irq_found;
    reg  [2:0] irq_next;

    always @* begin
        irq_found = 1'b0;
        irq_next = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (irq_ready[i]) begin
                irq_found = 1'b1;
                irq_next = i[2:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_pending <= 8'd0;
            pcie_irq_req <= 1'b0;
            pcie_irq_vector <= 3'd0;
        end else if (ctrl_clear) begin
            irq_pending <= 8'd0;
            if (pcie_irq_ack)
                pcie_irq_req <= 1'b0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (entry_posted && queue_interrupt && queue_vector == i[2:0])
                    irq_pending[i] <= 1'b1;
                else if (pcie_irq_req && pcie_irq_ack && pcie_irq_vector == i[2:0])
                    irq_pending[i] <= 1'b0;
            end
            if (pcie_irq_req) begin
                if (pcie_irq_ack)
                    pcie_irq_req <= 1'b0;
            end else if (irq_found) begin
                pcie_irq_req <= 1'b1;
                pcie_irq_vector <= irq_next;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cq_idle <= 1'b1;
        else
            cq_idle <= stage_empty & ~input_valid & (post_state == POST_IDLE) & ~cq_tlp_valid;
    end

endmodule
