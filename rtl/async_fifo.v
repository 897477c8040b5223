module async_fifo #(
    parameter WIDTH = 33,
    parameter ADDR_BITS = 3
) (
    input  wire             scan_en,

    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_clear,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_clear,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << ADDR_BITS;

    // write side
    reg  [ADDR_BITS:0] wr_bin;
    reg  [ADDR_BITS:0] wr_gray;
    wire [ADDR_BITS:0] rd_gray_sync;
    reg  [ADDR_BITS:0] rd_gray_seen;
    wire [ADDR_BITS:0] wr_bin_next = wr_bin + 1'b1;
    wire               full = (wr_gray == {~rd_gray_seen[ADDR_BITS:ADDR_BITS-1], rd_gray_seen[ADDR_BITS-2:0]});
    wire               push = wr_valid & wr_ready;

    assign wr_ready = ~full & ~wr_clear;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin <= {(ADDR_BITS+1){1'b0}};
            wr_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (wr_clear) begin
            wr_bin <= {(ADDR_BITS+1){1'b0}};
            wr_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (push) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // storage, without reset: a word that the reader may still take before the
    // synchronized clear reaches it must keep its value through a writer's reset
    wire [WIDTH*DEPTH-1:0] words;

    genvar w;
    generate
        for (w = 0; w < DEPTH; w = w + 1) begin : word
            reg  [WIDTH-1:0] value;
            wire             word_clk;

            clock_gate u_gate (
                .clk        (wr_clk),
                .enable     (push & (wr_bin[ADDR_BITS-1:0] == w)),
                .test_enable(scan_en),
                .gated_clk  (word_clk)
            );

            always @(posedge word_clk)
                value <= wr_data;

            assign words[WIDTH*w +: WIDTH] = value;
        end
    endgenerate

    // read side
    reg  [ADDR_BITS:0] rd_bin;
    reg  [ADDR_BITS:0] rd_gray;
    wire [ADDR_BITS:0] wr_gray_sync;
    reg  [ADDR_BITS:0] wr_gray_seen;
    wire [ADDR_BITS:0] rd_bin_next = rd_bin + 1'b1;
    wire               empty = (rd_gray == wr_gray_seen);
    wire               pop = rd_valid & rd_ready;

    assign rd_valid = ~empty & ~rd_clear;
    assign rd_data = words[WIDTH*rd_bin[ADDR_BITS-1:0] +: WIDTH];

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin <= {(ADDR_BITS+1){1'b0}};
            rd_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (rd_clear) begin
            rd_bin <= {(ADDR_BITS+1){1'b0}};
            rd_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (pop) begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // pointer crossings, each one stage longer than the reset crossing so a far-side reset is seen first
    sync_ff #(
        .WIDTH(ADDR_BITS + 1)
    ) u_sync_write_pointer (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (wr_gray),
        .q    (wr_gray_sync)
    );

    sync_ff #(
        .WIDTH(ADDR_BITS + 1)
    ) u_sync_read_pointer (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (rd_gray),
        .q    (rd_gray_sync)
    );

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n)
            wr_gray_seen <= {(ADDR_BITS+1){1'b0}};
        else if (rd_clear)
            wr_gray_seen <= {(ADDR_BITS+1){1'b0}};
        else
            wr_gray_seen <= wr_gray_sync;
    end

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n)
            rd_gray_seen <= {(ADDR_BITS+1){1'b0}};
        else if (wr_clear)
            rd_gray_seen <= {(ADDR_BITS+1){1'b0}};
        else
            rd_gray_seen <= rd_gray_sync;
    end

endmodule
