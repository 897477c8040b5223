module ring_node #(
    parameter [7:0] RING_NODE_ADDR = 8'h4E
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        ring_in_frame,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_frame,
    output wire [7:0]  ring_out_data,

    output reg         ring_req,
    output reg         ring_write,
    output reg  [7:0]  ring_index,
    output reg  [31:0] ring_wdata,
    input  wire        ring_ack,
    input  wire [31:0] ring_rdata
);

    integer i;

    // eight byte stages, each byte carrying its place in the frame
    reg [7:0] stage_frame;
    reg [7:0] stage_data [0:7];
    reg [2:0] stage_pos [1:7];
    reg [7:0] stage_mine;
    reg [7:0] stage_write;

    // after a reset the node cannot tell where a frame begins until it has
    // seen a gap, so the frames before the first gap pass unchanged
    reg        aligned;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            aligned <= 1'b0;
        else if (!ring_in_frame)
            aligned <= 1'b1;
    end

    wire [2:0] head_pos = (stage_frame[0] & stage_frame[1] & (stage_pos[1] != 3'd7)) ? stage_pos[1] + 3'd1 : 3'd0;
    wire       head_mine = stage_frame[0] & aligned & ((head_pos == 3'd0) ? (stage_data[0] == RING_NODE_ADDR) : stage_mine[1]);
    wire       head_write = (head_pos == 3'd1) ? stage_data[0][0] : ((head_pos == 3'd0) ? 1'b0 : stage_write[1]);

    // crossings from the core
    wire core_alive;
    wire ack_seen;

    sync_ff u_sync_core_reset (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (core_rst_n),
        .q    (core_alive)
    );

    sync_ff u_sync_ack (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (ring_ack),
        .q    (ack_seen)
    );

    // access state
    localparam [1:0] ACCESS_IDLE = 2'd0;
    localparam [1:0] ACCESS_WAIT = 2'd1;
    localparam [1:0] ACCESS_DONE = 2'd2;

    reg  [1:0] access_state;
    reg        access_orphan;
    reg        frame_launched;
    reg  [7:0] frame_index;

    wire acked = (access_state == ACCESS_WAIT) & (ack_seen == ring_req);
    wire launch_read = head_mine & (head_pos == 3'd4) & ~head_write;
    wire launch_write = head_mine & (head_pos == 3'd7) & head_write;
    wire launch = (launch_read | launch_write) & (access_state == ACCESS_IDLE) & core_alive;
    wire status_seen = stage_frame[6] & stage_mine[6] & (stage_pos[6] == 3'd3);
    // a frame shorter than eight bytes passes untouched
    wire status_here = status_seen & stage_frame[2] & (stage_pos[2] == 3'd7);
    wire status_done = frame_launched & core_alive & (stage_write[6] | (access_state == ACCESS_DONE));
    wire substitute = status_here & status_done & ~stage_write[6];
    wire index_clk;
    wire request_clk;

    clock_gate u_gate_index (.clk(clk), .enable(head_mine & (head_pos == 3'd2)), .test_enable(scan_en), .gated_clk(index_clk));
    clock_gate u_gate_request (.clk(clk), .enable(launch), .test_enable(scan_en), .gated_clk(request_clk));

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n)
            frame_index <= 8'd0;
        else
            frame_index <= stage_data[0];
    end

    // request fields stay still until the acknowledge returns. They have no
    // reset, because the core may be decoding them when the ring reset arrives.
    always @(posedge request_clk) begin
        ring_write <= launch_write;
        ring_index <= frame_index;
        ring_wdata <= {stage_data[0], stage_data[1], stage_data[2], stage_data[3]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_req <= 1'b0;
            access_state <= ACCESS_IDLE;
            access_orphan <= 1'b0;
            frame_launched <= 1'b0;
        end else if (!core_alive) begin
            ring_req <= 1'b0;
            access_state <= ACCESS_IDLE;
            access_orphan <= 1'b0;
            frame_launched <= 1'b0;
        end else begin
            if (launch) begin
                ring_req <= ~ring_req;
                access_state <= ACCESS_WAIT;
                access_orphan <= 1'b0;
                frame_launched <= 1'b1;
            end else if (status_seen) begin
                frame_launched <= 1'b0;
                if (access_state == ACCESS_DONE)
                    access_state <= ACCESS_IDLE;
                else if (access_state == ACCESS_WAIT && !ring_write)
                    access_orphan <= 1'b1;
            end
            if (acked) begin
                if (ring_write || access_orphan || (status_seen && !launch))
                    access_state <= ACCESS_IDLE;
                else
                    access_state <= ACCESS_DONE;
            end
        end
    end

    // byte pipeline, the status and read data are written as the frame moves out
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_frame <= 8'd0;
            stage_mine <= 8'd0;
            stage_write <= 8'd0;
            for (i = 0; i < 8; i = i + 1)
                stage_data[i] <= 8'd0;
            for (i = 1; i < 8; i = i + 1)
                stage_pos[i] <= 3'd0;
        end else begin
            stage_frame <= {stage_frame[6:0], ring_in_frame};
            stage_mine <= {stage_mine[6:1], head_mine, 1'b0};
            stage_write <= {stage_write[6:1], head_write, 1'b0};
            stage_data[0] <= ring_in_data;
            stage_data[1] <= stage_data[0];
            stage_data[2] <= stage_data[1];
            stage_data[3] <= substitute ? ring_rdata[31:24] : stage_data[2];
            stage_data[4] <= substitute ? ring_rdata[23:16] : stage_data[3];
            stage_data[5] <= substitute ? ring_rdata[15:8] : stage_data[4];
            stage_data[6] <= substitute ? ring_rdata[7:0] : stage_data[5];
            stage_data[7] <= status_here ? (status_done ? 8'h01 : 8'h02) : stage_data[6];
            stage_pos[1] <= head_pos;
            for (i = 2; i < 8; i = i + 1)
                stage_pos[i] <= stage_pos[i-1];
        end
    end

    assign ring_out_frame = stage_frame[7];
    assign ring_out_data = stage_data[7];

endmodule
