module host_read_arb (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         fetch_rd_valid,
    output wire         fetch_rd_ready,
    input  wire [63:0]  fetch_rd_addr,
    input  wire [12:0]  fetch_rd_bytes,
    input  wire [13:0]  fetch_rd_dest_addr,

    input  wire         prp_rd_valid,
    output wire         prp_rd_ready,
    input  wire [63:0]  prp_rd_addr,
    input  wire [12:0]  prp_rd_bytes,
    input  wire [1:0]   prp_rd_dest,
    input  wire [13:0]  prp_rd_dest_addr,
    input  wire [6:0]   prp_rd_owner,

    output reg          rd_req_valid,
    input  wire         rd_req_ready,
    output reg  [63:0]  rd_req_addr,
    output reg  [12:0]  rd_req_bytes,
    output reg  [1:0]   rd_req_dest,
    output reg  [13:0]  rd_req_dest_addr,
    output reg  [6:0]   rd_req_owner
);

    reg  last_fetch;
    wire load = ~rd_req_valid | rd_req_ready;
    wire pick_fetch = fetch_rd_valid & (~prp_rd_valid | ~last_fetch);
    wire pick_prp = prp_rd_valid & ~pick_fetch;

    assign fetch_rd_ready = load & pick_fetch;
    assign prp_rd_ready = load & pick_prp;

    wire request_clk;

    clock_gate u_gate_request (.clk(clk), .enable(load & (pick_fetch | pick_prp)), .test_enable(scan_en), .gated_clk(request_clk));

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req_addr <= 64'd0;
            rd_req_bytes <= 13'd0;
            rd_req_dest <= 2'd0;
            rd_req_dest_addr <= 14'd0;
            rd_req_owner <= 7'd0;
        end else if (pick_fetch) begin
            rd_req_addr <= fetch_rd_addr;
            rd_req_bytes <= fetch_rd_bytes;
            rd_req_dest <= 2'd1;
            rd_req_dest_addr <= fetch_rd_dest_addr;
            rd_req_owner <= 7'd64;
        end else begin
            rd_req_addr <= prp_rd_addr;
            rd_req_bytes <= prp_rd_bytes;
            rd_req_dest <= prp_rd_dest;
            rd_req_dest_addr <= prp_rd_dest_addr;
            rd_req_owner <= prp_rd_owner;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req_valid <= 1'b0;
            last_fetch <= 1'b0;
        end else if (load) begin
            rd_req_valid <= pick_fetch | pick_prp;
            if (pick_fetch | pick_prp)
                last_fetch <= pick_fetch;
        end
    end

endmodule
