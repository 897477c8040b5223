module sq_fetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         fetch_valid,
    output wire         fetch_ready,
    input  wire [2:0]   fetch_queue,
    input  wire [63:0]  fetch_addr,
    input  wire [2:0]   fetch_count,

    output reg          fetch_rd_valid,
    input  wire         fetch_rd_ready,
    output reg  [63:0]  fetch_rd_addr,
    output reg  [12:0]  fetch_rd_bytes,
    output wire [13:0]  fetch_rd_dest_addr,

    input  wire         rd_end_valid,
    input  wire [1:0]   rd_end_dest,
    input  wire         rd_end_err,

    input  wire [15:0]  group_busy,
    output reg          fetched_valid,
    output reg  [3:0]   fetched_group,
    output reg  [2:0]   fetched_count,
    output reg  [2:0]   fetched_queue,

    output reg          fetch_fail,
    output reg          fetch_idle,
    input  wire         ctrl_run
);

    integer i;

    localparam [1:0] FETCH_IDLE = 2'd0;
    localparam [1:0] FETCH_WAIT = 2'd1;
    localparam [1:0] FETCH_HOLD = 2'd2;

    reg [1:0] state;
    reg       group_found;
    reg [3:0] group_free;

    always @* begin
        group_found = 1'b0;
        group_free = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (!group_busy[i]) begin
                group_found = 1'b1;
                group_free = i[3:0];
            end
        end
    end

    assign fetch_ready = (state == FETCH_IDLE) & group_found & ctrl_run;
    assign fetch_rd_dest_addr = {2'd0, fetched_group, 8'd0};

    wire accept = fetch_valid & fetch_ready;
    wire request_clk;

    clock_gate u_gate_request (.clk(clk), .enable(accept), .test_enable(scan_en), .gated_clk(request_clk));

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_rd_addr <= 64'd0;
            fetch_rd_bytes <= 13'd0;
            fetched_group <= 4'd0;
            fetched_count <= 3'd0;
            fetched_queue <= 3'd0;
        end else begin
            fetch_rd_addr <= fetch_addr;
            fetch_rd_bytes <= {4'd0, fetch_count, 6'd0};
            fetched_group <= group_free;
            fetched_count <= fetch_count;
            fetched_queue <= fetch_queue;
        end
    end

    wire fetch_end = rd_end_valid & (rd_end_dest == 2'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= FETCH_IDLE;
            fetch_rd_valid <= 1'b0;
            fetched_valid <= 1'b0;
            fetch_fail <= 1'b0;
            fetch_idle <= 1'b1;
        end else begin
            fetched_valid <= 1'b0;
            fetch_fail <= 1'b0;
            fetch_idle <= (state == FETCH_IDLE) & ~accept;
            case (state)
                FETCH_IDLE: begin
                    if (accept) begin
                        fetch_rd_valid <= 1'b1;
                        state <= FETCH_WAIT;
                    end
                end
                FETCH_WAIT: begin
                    if (fetch_rd_ready)
                        fetch_rd_valid <= 1'b0;
                    if (fetch_end) begin
                        fetched_valid <= ~rd_end_err;
                        fetch_fail <= rd_end_err;
                        state <= FETCH_HOLD;
                    end
                end
                default: begin
                    state <= FETCH_IDLE;
                end
            endcase
        end
    end

endmodule
