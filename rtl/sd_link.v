module sd_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         enable,

    input  wire         sd_cmd_valid,
    output reg          sd_cmd_ready,
    input  wire         sd_cmd_write,
    input  wire [31:0]  sd_cmd_addr,
    input  wire [7:0]   sd_cmd_count,
    output reg          sd_resp_valid,
    input  wire         sd_resp_ready,
    output reg  [7:0]   sd_resp_status,
    input  wire         sd_wdata_valid,
    output reg          sd_wdata_ready,
    input  wire [31:0]  sd_wdata_data,
    output reg          sd_rdata_valid,
    input  wire         sd_rdata_ready,
    output reg  [31:0]  sd_rdata_data,

    output wire         cmd_push_valid,
    input  wire         cmd_push_ready,
    output wire [40:0]  cmd_push_data,
    output wire         wdata_push_valid,
    input  wire         wdata_push_ready,
    output wire [32:0]  wdata_push_data,
    input  wire         rdata_pop_valid,
    output wire         rdata_pop_ready,
    input  wire [32:0]  rdata_pop_data,
    input  wire         resp_pop_valid,
    output wire         resp_pop_ready,
    input  wire [7:0]   resp_pop_data
);

    localparam [2:0] LINK_IDLE  = 3'd0;
    localparam [2:0] LINK_CMD   = 3'd1;
    localparam [2:0] LINK_WRITE = 3'd2;
    localparam [2:0] LINK_READ  = 3'd3;
    localparam [2:0] LINK_RESP  = 3'd4;

    reg  [2:0]  state;
    reg         cmd_write;
    reg  [31:0] cmd_addr;
    reg  [7:0]  cmd_count;
    reg  [15:0] words_left;

    // command
    wire cmd_take = sd_cmd_valid & sd_cmd_ready;
    wire cmd_clk;

    clock_gate u_gate_cmd (.clk(clk), .enable(cmd_take), .test_enable(scan_en), .gated_clk(cmd_clk));

    always @(posedge cmd_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_write <= 1'b0;
            cmd_addr <= 32'd0;
            cmd_count <= 8'd0;
        end else begin
            cmd_write <= sd_cmd_write;
            cmd_addr <= sd_cmd_addr;
            cmd_count <= sd_cmd_count;
        end
    end

    assign cmd_push_valid = (state == LINK_CMD);
    assign cmd_push_data = {cmd_write, cmd_addr, cmd_count};

    // write words through a two-entry skid, marked at each block start
    reg         word_valid;
    reg  [32:0] word_data;
    reg         skid_valid;
    reg  [32:0] skid_data;
    reg  [6:0]  block_word;

    wire        word_take = sd_wdata_valid & sd_wdata_ready;
    wire        word_load = ~word_valid | wdata_push_ready;
    wire        word_fill = word_load & (skid_valid | word_take);
    wire        skid_fill = word_take & ~word_load;
    wire [32:0] word_in = {(block_word == 7'd0), sd_wdata_data};
    wire [15:0] words_after = words_left - {15'd0, word_take};
    wire        word_clk;
    wire        skid_clk;

    assign wdata_push_valid = word_valid;
    assign wdata_push_data = word_data;

    clock_gate u_gate_word (.clk(clk), .enable(word_fill), .test_enable(scan_en), .gated_clk(word_clk));
    clock_gate u_gate_skid (.clk(clk), .enable(skid_fill), .test_enable(scan_en), .gated_clk(skid_clk));

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
            word_data <= 33'd0;
        else
            word_data <= skid_valid ? skid_data : word_in;
    end

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n)
            skid_data <= 33'd0;
        else
            skid_data <= word_in;
    end

    // read words, anything before the first block start is dropped
    reg  read_aligned;
    wire read_load = ~sd_rdata_valid | sd_rdata_ready;
    wire read_active = (state == LINK_READ) & (words_left != 16'd0);
    wire read_drop = rdata_pop_valid & ~rdata_pop_data[32] & ~read_aligned;
    wire read_fill = read_active & read_load & rdata_pop_valid & ~read_drop;
    wire read_clk;

    assign rdata_pop_ready = read_drop | read_fill | ((state != LINK_READ) & rdata_pop_valid);

    clock_gate u_gate_read (.clk(clk), .enable(read_fill), .test_enable(scan_en), .gated_clk(read_clk));

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            sd_rdata_data <= 32'd0;
        else
            sd_rdata_data <= rdata_pop_data[31:0];
    end

    // response once the data phase is over
    wire resp_fill = (state == LINK_RESP) & ~sd_resp_valid & resp_pop_valid;
    wire resp_clk;

    assign resp_pop_ready = resp_fill;

    clock_gate u_gate_resp (.clk(clk), .enable(resp_fill), .test_enable(scan_en), .gated_clk(resp_clk));

    always @(posedge resp_clk or negedge rst_n) begin
        if (!rst_n)
            sd_resp_status <= 8'd0;
        else
            sd_resp_status <= resp_pop_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= LINK_IDLE;
            words_left <= 16'd0;
            block_word <= 7'd0;
            sd_cmd_ready <= 1'b0;
            sd_wdata_ready <= 1'b0;
            sd_rdata_valid <= 1'b0;
            sd_resp_valid <= 1'b0;
            word_valid <= 1'b0;
            skid_valid <= 1'b0;
            read_aligned <= 1'b0;
        end else if (clear || !enable) begin
            state <= LINK_IDLE;
            words_left <= 16'd0;
            block_word <= 7'd0;
            sd_cmd_ready <= 1'b0;
            sd_wdata_ready <= 1'b0;
            sd_rdata_valid <= 1'b0;
            sd_resp_valid <= 1'b0;
            word_valid <= 1'b0;
            skid_valid <= 1'b0;
            read_aligned <= 1'b0;
        end else begin
            sd_cmd_ready <= (state == LINK_IDLE) & ~cmd_take;
            case (state)
                LINK_IDLE: begin
                    if (cmd_take)
                        state <= LINK_CMD;
                end
                LINK_CMD: begin
                    if (cmd_push_ready) begin
                        words_left <= {1'b0, cmd_count + 8'd1, 7'd0} | {cmd_count == 8'hff, 15'd0};
                        block_word <= 7'd0;
                        read_aligned <= 1'b0;
                        sd_wdata_ready <= cmd_write;
                        state <= cmd_write ? LINK_WRITE : LINK_READ;
                    end
                end
                LINK_WRITE: begin
                    words_left <= words_after;
                    if (word_take)
                        block_word <= block_word + 7'd1;
                    if (word_load)
                        word_valid <= skid_valid | word_take;
                    if (skid_fill)
                        skid_valid <= 1'b1;
                    else if (word_load)
                        skid_valid <= 1'b0;
                    sd_wdata_ready <= ~(skid_fill | (skid_valid & ~word_load)) & (words_after != 16'd0);
                    if (words_left == 16'd0 && !word_valid && !skid_valid)
                        state <= LINK_RESP;
                end
                LINK_READ: begin
                    if (read_fill)
                        words_left <= words_left - 16'd1;
                    if (read_fill)
                        read_aligned <= 1'b1;
                    if (read_load)
                        sd_rdata_valid <= read_fill;
                    if (words_left == 16'd0 && !sd_rdata_valid)
                        state <= LINK_RESP;
                end
                default: begin
                    if (resp_fill)
                        sd_resp_valid <= 1'b1;
                    else if (sd_resp_ready)
                        sd_resp_valid <= 1'b0;
                    if (sd_resp_valid && sd_resp_ready)
                        state <= LINK_IDLE;
                end
            endcase
        end
    end

endmodule
