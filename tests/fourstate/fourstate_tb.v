`timescale 1ns/1ps
module fourstate_tb;

    reg clk_core = 1'b0;
    reg clk_sd = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_sd_n = 1'b0;
    reg rst_ring_n = 1'b0;
    reg mode_nvme;

    wire         pcie_rx_ready;
    wire         pcie_tx_valid;
    wire         pcie_tx_sop;
    wire         pcie_tx_eop;
    wire [3:0]   pcie_tx_keep;
    wire [127:0] pcie_tx_data;
    wire         pcie_irq_req;
    wire [2:0]   pcie_irq_vector;
    wire         be_cmd_valid;
    wire [2:0]   be_cmd_op;
    wire [6:0]   be_cmd_id;
    wire [4:0]   be_cmd_slot;
    wire         be_cmd_last;
    wire [127:0] be_cmd_data;
    wire         be_sts_ready;
    wire         be_wr_valid;
    wire [4:0]   be_wr_slot;
    wire         be_wr_last;
    wire [127:0] be_wr_data;
    wire         be_rd_ready;
    wire         sd_cmd_ready;
    wire         sd_resp_valid;
    wire [7:0]   sd_resp_status;
    wire         sd_wdata_ready;
    wire         sd_rdata_valid;
    wire [31:0]  sd_rdata_data;
    wire         ring_out_frame;
    wire [7:0]   ring_out_data;
    wire [9:0]   scan_out;

    nfe dut (
        .clk_core                  (clk_core),
        .clk_sd                    (clk_sd),
        .clk_ring                  (clk_ring),
        .rst_core_n                (rst_core_n),
        .rst_sd_n                  (rst_sd_n),
        .rst_ring_n                (rst_ring_n),
        .mode_nvme                 (mode_nvme),
        .pcie_rx_valid             (1'b0),
        .pcie_rx_ready             (pcie_rx_ready),
        .pcie_rx_sop               (1'b0),
        .pcie_rx_eop               (1'b0),
        .pcie_rx_keep              (4'd0),
        .pcie_rx_data              (128'd0),
        .pcie_tx_valid             (pcie_tx_valid),
        .pcie_tx_ready             (1'b1),
        .pcie_tx_sop               (pcie_tx_sop),
        .pcie_tx_eop               (pcie_tx_eop),
        .pcie_tx_keep              (pcie_tx_keep),
        .pcie_tx_data              (pcie_tx_data),
        .pcie_cfg_requester_id     (16'h0100),
        .pcie_cfg_max_payload      (3'd1),
        .pcie_cfg_max_read_request (3'd2),
        .pcie_cfg_bus_master_enable(1'b1),
        .pcie_irq_req              (pcie_irq_req),
        .pcie_irq_vector           (pcie_irq_vector),
        .pcie_irq_ack              (1'b0),
        .be_cmd_valid              (be_cmd_valid),
        .be_cmd_ready              (1'b1),
        .be_cmd_op                 (be_cmd_op),
        .be_cmd_id                 (be_cmd_id),
        .be_cmd_slot               (be_cmd_slot),
        .be_cmd_last               (be_cmd_last),
        .be_cmd_data               (be_cmd_data),
        .be_sts_valid              (1'b0),
        .be_sts_ready              (be_sts_ready),
        .be_sts_op                 (2'd0),
        .be_sts_id                 (7'd0),
        .be_sts_slot               (5'd0),
        .be_sts_data               (64'd0),
        .be_credit_valid           (1'b0),
        .be_wr_valid               (be_wr_valid),
        .be_wr_ready               (1'b1),
        .be_wr_slot                (be_wr_slot),
        .be_wr_last                (be_wr_last),
        .be_wr_data                (be_wr_data),
        .be_rd_valid               (1'b0),
        .be_rd_ready               (be_rd_ready),
        .be_rd_slot                (5'd0),
        .be_rd_last                (1'b0),
        .be_rd_data                (128'd0),
        .sd_cmd_valid              (1'b0),
        .sd_cmd_ready              (sd_cmd_ready),
        .sd_cmd_write              (1'b0),
        .sd_cmd_addr               (32'd0),
        .sd_cmd_count              (8'd0),
        .sd_resp_valid             (sd_resp_valid),
        .sd_resp_ready             (1'b1),
        .sd_resp_status            (sd_resp_status),
        .sd_wdata_valid            (1'b0),
        .sd_wdata_ready            (sd_wdata_ready),
        .sd_wdata_data             (32'd0),
        .sd_rdata_valid            (sd_rdata_valid),
        .sd_rdata_ready            (1'b1),
        .sd_rdata_data             (sd_rdata_data),
        .ring_in_frame             (1'b0),
        .ring_in_data              (8'd0),
        .ring_out_frame            (ring_out_frame),
        .ring_out_data             (ring_out_data),
        .scan_en                   (1'b0),
        .scan_mode                 (1'b0),
        .scan_in                   (10'd0),
        .scan_out                  (scan_out)
    );

    always #3.75 clk_core = ~clk_core;
    always #5.0 clk_sd = ~clk_sd;
    always #20.0 clk_ring = ~clk_ring;

    // control outputs, each qualifying or steering a transfer
    wire [23:0] control = {
        pcie_rx_ready, pcie_tx_valid, pcie_tx_sop, pcie_tx_eop, pcie_tx_keep,
        pcie_irq_req, pcie_irq_vector,
        be_cmd_valid, be_cmd_last, be_sts_ready, be_wr_valid, be_wr_last, be_rd_ready,
        sd_cmd_ready, sd_resp_valid, sd_wdata_ready, sd_rdata_valid,
        ring_out_frame, scan_out[0]
    };

    integer unknown_cycles = 0;
    integer checked_cycles = 0;
    reg checking = 1'b0;

    always @(posedge clk_core) begin
        if (checking) begin
            checked_cycles = checked_cycles + 1;
            if (^control === 1'bx) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles <= 5)
                    $display("FOURSTATE unknown control output at %0t ns: %b", $time, control);
            end
        end
    end

    initial begin
        if (!$value$plusargs("mode_nvme=%d", mode_nvme))
            mode_nvme = 1'b1;
        #200;
        rst_core_n = 1'b1;
        rst_sd_n = 1'b1;
        rst_ring_n = 1'b1;

        // release takes two flops of the slowest clock
        #200;
        checking = 1'b1;
        #3000;
        if (checked_cycles == 0 || unknown_cycles != 0)
            $display("FOURSTATE FAIL mode_nvme=%0d unknown in %0d of %0d cycles", mode_nvme, unknown_cycles, checked_cycles);
        else
            $display("FOURSTATE PASS mode_nvme=%0d %0d cycles", mode_nvme, checked_cycles);
        $finish;
    end

endmodule
