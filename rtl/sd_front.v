module sd_front (
    input  wire         clk_core,
    input  wire         clk_sd,
    input  wire         core_rst_n,
    input  wire         sd_rst_n,
    input  wire         scan_en,
    input  wire         nvme_mode,
    input  wire         mode_captured,

    input  wire         sd_cmd_valid,
    output wire         sd_cmd_ready,
    input  wire         sd_cmd_write,
    input  wire [31:0]  sd_cmd_addr,
    input  wire [7:0]   sd_cmd_count,
    output wire         sd_resp_valid,
    input  wire         sd_resp_ready,
    output wire [7:0]   sd_resp_status,
    input  wire         sd_wdata_valid,
    output wire         sd_wdata_ready,
    input  wire [31:0]  sd_wdata_data,
    output wire         sd_rdata_valid,
    input  wire         sd_rdata_ready,
    output wire [31:0]  sd_rdata_data,

    output wire         sdw_valid,
    input  wire         sdw_ready,
    output wire [4:0]   sdw_slot,
    output wire [4:0]   sdw_beat,
    output wire [127:0] sdw_data,
    output wire         sdw_last,
    input  wire         sdw_done,
    input  wire [4:0]   sdw_done_slot,
    output wire         sdr_req_valid,
    input  wire         sdr_req_ready,
    output wire [4:0]   sdr_req_slot,
    input  wire         sdr_valid,
    output wire         sdr_ready,
    input  wire [127:0] sdr_data,
    input  wire         sdr_last,

    output wire         claim_req_sd,
    input  wire         claim_gnt_sd,
    input  wire [4:0]   claim_slot,
    output wire         release_valid_sd,
    output wire         release_refund_sd,
    output wire [4:0]   release_slot_sd,

    output wire         sd_bc_valid,
    input  wire         sd_bc_ready,
    output wire [2:0]   sd_bc_op,
    output wire [6:0]   sd_bc_id,
    output wire [4:0]   sd_bc_slot,
    output wire         sd_bc_last,
    output wire [127:0] sd_bc_data,
    output wire [9:0]   sd_bc_bytes,
    input  wire         sd_bs_valid,
    output wire         sd_bs_ready,
    input  wire [1:0]   bs_op,
    input  wire [4:0]   bs_slot,
    input  wire [63:0]  bs_data
);

    // reset and mode crossings
    reg  sd_mode;
    wire sd_alive;
    wire core_alive;
    wire sd_enable;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            sd_mode <= 1'b0;
        else
            sd_mode <= mode_captured & ~nvme_mode;
    end

    sync_ff u_sync_sd_reset (
        .clk  (clk_core),
        .rst_n(core_rst_n),
        .d    (sd_rst_n),
        .q    (sd_alive)
    );

    sync_ff u_sync_core_reset (
        .clk  (clk_sd),
        .rst_n(sd_rst_n),
        .d    (core_rst_n),
        .q    (core_alive)
    );

    sync_ff u_sync_mode (
        .clk  (clk_sd),
        .rst_n(sd_rst_n),
        .d    (sd_mode),
        .q    (sd_enable)
    );

    wire core_clear = ~sd_alive;
    wire sd_clear = ~core_alive;

    // fifos
    wire        cmd_push_valid;
    wire        cmd_push_ready;
    wire [40:0] cmd_push_data;
    wire        cmd_pop_valid;
    wire        cmd_pop_ready;
    wire [40:0] cmd_pop_data;
    wire        wdata_push_valid;
    wire        wdata_push_ready;
    wire [32:0] wdata_push_data;
    wire        wdata_pop_valid;
    wire        wdata_pop_ready;
    wire [32:0] wdata_pop_data;
    wire        rdata_push_valid;
    wire        rdata_push_ready;
    wire [32:0] rdata_push_data;
    wire        rdata_pop_valid;
    wire        rdata_pop_ready;
    wire [32:0] rdata_pop_data;
    wire        resp_push_valid;
    wire        resp_push_ready;
    wire [7:0]  resp_push_data;
    wire        resp_pop_valid;
    wire        resp_pop_ready;
    wire [7:0]  resp_pop_data;

    async_fifo #(
        .WIDTH    (41),
        .ADDR_BITS(2)
    ) u_cmd_fifo (
        .scan_en (scan_en),
        .wr_clk  (clk_sd),
        .wr_rst_n(sd_rst_n),
        .wr_clear(sd_clear),
        .wr_valid(cmd_push_valid),
        .wr_ready(cmd_push_ready),
        .wr_data (cmd_push_data),
        .rd_clk  (clk_core),
        .rd_rst_n(core_rst_n),
        .rd_clear(core_clear),
        .rd_valid(cmd_pop_valid),
        .rd_ready(cmd_pop_ready),
        .rd_data (cmd_pop_data)
    );

    async_fifo #(
        .WIDTH    (33),
        .ADDR_BITS(3)
    ) u_wdata_fifo (
        .scan_en (scan_en),
        .wr_clk  (clk_sd),
        .wr_rst_n(sd_rst_n),
        .wr_clear(sd_clear),
        .wr_valid(wdata_push_valid),
        .wr_ready(wdata_push_ready),
        .wr_data (wdata_push_data),
        .rd_clk  (clk_core),
        .rd_rst_n(core_rst_n),
        .rd_clear(core_clear),
        .rd_valid(wdata_pop_valid),
        .rd_ready(wdata_pop_ready),
        .rd_data (wdata_pop_data)
    );

    async_fifo #(
        .WIDTH    (33),
        .ADDR_BITS(3)
    ) u_rdata_fifo (
        .scan_en (scan_en),
        .wr_clk  (clk_core),
        .wr_rst_n(core_rst_n),
        .wr_clear(core_clear),
        .wr_valid(rdata_push_valid),
        .wr_ready(rdata_push_ready),
        .wr_data (rdata_push_data),
        .rd_clk  (clk_sd),
        .rd_rst_n(sd_rst_n),
        .rd_clear(sd_clear),
        .rd_valid(rdata_pop_valid),
        .rd_ready(rdata_pop_ready),
        .rd_data (rdata_pop_data)
    );

    async_fifo #(
        .WIDTH    (8),
        .ADDR_BITS(2)
    ) u_resp_fifo (
        .scan_en (scan_en),
        .wr_clk  (clk_core),
        .wr_rst_n(core_rst_n),
        .wr_clear(core_clear),
        .wr_valid(resp_push_valid),
        .wr_ready(resp_push_ready),
        .wr_data (resp_push_data),
        .rd_clk  (clk_sd),
        .rd_rst_n(sd_rst_n),
        .rd_clear(sd_clear),
        .rd_valid(resp_pop_valid),
        .rd_ready(resp_pop_ready),
        .rd_data (resp_pop_data)
    );

    sd_link u_sd_link (
        .clk             (clk_sd),
        .rst_n           (sd_rst_n),
        .scan_en         (scan_en),
        .clear           (sd_clear),
        .enable          (sd_enable),
        .sd_cmd_valid    (sd_cmd_valid),
        .sd_cmd_ready    (sd_cmd_ready),
        .sd_cmd_write    (sd_cmd_write),
        .sd_cmd_addr     (sd_cmd_addr),
        .sd_cmd_count    (sd_cmd_count),
        .sd_resp_valid   (sd_resp_valid),
        .sd_resp_ready   (sd_resp_ready),
        .sd_resp_status  (sd_resp_status),
        .sd_wdata_valid  (sd_wdata_valid),
        .sd_wdata_ready  (sd_wdata_ready),
        .sd_wdata_data   (sd_wdata_data),
        .sd_rdata_valid  (sd_rdata_valid),
        .sd_rdata_ready  (sd_rdata_ready),
        .sd_rdata_data   (sd_rdata_data),
        .cmd_push_valid  (cmd_push_valid),
        .cmd_push_ready  (cmd_push_ready),
        .cmd_push_data   (cmd_push_data),
        .wdata_push_valid(wdata_push_valid),
        .wdata_push_ready(wdata_push_ready),
        .wdata_push_data (wdata_push_data),
        .rdata_pop_valid (rdata_pop_valid),
        .rdata_pop_ready (rdata_pop_ready),
        .rdata_pop_data  (rdata_pop_data),
        .resp_pop_valid  (resp_pop_valid),
        .resp_pop_ready  (resp_pop_ready),
        .resp_pop_data   (resp_pop_data)
    );

    sd_engine u_sd_engine (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (sd_mode),
        .abort_request   (core_clear),
        .cmd_valid       (cmd_pop_valid),
        .cmd_ready       (cmd_pop_ready),
        .cmd_data        (cmd_pop_data),
        .wdata_valid     (wdata_pop_valid),
        .wdata_ready     (wdata_pop_ready),
        .wdata_data      (wdata_pop_data),
        .rdata_valid     (rdata_push_valid),
        .rdata_ready     (rdata_push_ready),
        .rdata_data      (rdata_push_data),
        .resp_valid      (resp_push_valid),
        .resp_ready      (resp_push_ready),
        .resp_data       (resp_push_data),
        .sdw_valid       (sdw_valid),
        .sdw_ready       (sdw_ready),
        .sdw_slot        (sdw_slot),
        .sdw_beat        (sdw_beat),
        .sdw_data        (sdw_data),
        .sdw_last        (sdw_last),
        .sdw_done        (sdw_done),
        .sdw_done_slot   (sdw_done_slot),
        .sdr_req_valid   (sdr_req_valid),
        .sdr_req_ready   (sdr_req_ready),
        .sdr_req_slot    (sdr_req_slot),
        .sdr_valid       (sdr_valid),
        .sdr_ready       (sdr_ready),
        .sdr_data        (sdr_data),
        .sdr_last        (sdr_last),
        .claim_req_sd    (claim_req_sd),
        .claim_gnt_sd    (claim_gnt_sd),
        .claim_slot      (claim_slot),
        .release_valid_sd(release_valid_sd),
        .release_refund_sd(release_refund_sd),
        .release_slot_sd (release_slot_sd),
        .sd_bc_valid     (sd_bc_valid),
        .sd_bc_ready     (sd_bc_ready),
        .sd_bc_op        (sd_bc_op),
        .sd_bc_id        (sd_bc_id),
        .sd_bc_slot      (sd_bc_slot),
        .sd_bc_last      (sd_bc_last),
        .sd_bc_data      (sd_bc_data),
        .sd_bc_bytes     (sd_bc_bytes),
        .sd_bs_valid     (sd_bs_valid),
        .sd_bs_ready     (sd_bs_ready),
        .bs_op           (bs_op),
        .bs_slot         (bs_slot),
        .bs_data         (bs_data)
    );

endmodule
