`timescale 1ns/1ps
module reset_skew_tb;

    reg clk_core = 1'b0;
    reg clk_sd = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_sd_n = 1'b1;
    reg rst_ring_n = 1'b1;
    reg mode_nvme = 1'b1;
    reg ring_in_frame = 1'b0;
    reg [7:0] ring_in_data = 8'd0;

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
        .ring_in_frame             (ring_in_frame),
        .ring_in_data              (ring_in_data),
        .ring_out_frame            (ring_out_frame),
        .ring_out_data             (ring_out_data),
        .scan_en                   (1'b0),
        .scan_mode                 (1'b0),
        .scan_in                   (10'd0),
        .scan_out                  (scan_out)
    );

    always #3.75 clk_core = ~clk_core;
    always #5.0 clk_sd = ~clk_sd;
    initial begin
        #11.1;
        forever #20.0 clk_ring = ~clk_ring;
    end

    integer failures = 0;

    task fail_check(input [8*200-1:0] message);
        begin
            $display("RESET SKEW FAIL %0s", message);
            failures = failures + 1;
        end
    endtask

    // ring frames: node, write flag, index, 00, data from its low byte
    task ring_frame(input write, input [7:0] index, input [31:0] data);
        integer position;
        begin
            @(negedge clk_ring);
            for (position = 0; position < 8; position = position + 1) begin
                ring_in_frame = 1'b1;
                case (position)
                    0: ring_in_data = 8'h4E;
                    1: ring_in_data = {7'd0, write};
                    2: ring_in_data = index;
                    3: ring_in_data = 8'h00;
                    default: ring_in_data = data[8 * (position - 4) +: 8];
                endcase
                @(negedge clk_ring);
            end
            ring_in_frame = 1'b0;
            ring_in_data = 8'h00;
        end
    endtask

    task ring_write_settled(input [7:0] index, input [31:0] data);
        begin
            ring_frame(1'b1, index, data);
            repeat (24) @(posedge clk_ring);
        end
    endtask

    // every register that the ring can write, as the core sees it
    wire [632:0] registers = {
        dut.u_reg_file.timeout_limit, dut.u_reg_file.admin_int_enable,
        dut.u_reg_file.io_sq_base, dut.u_reg_file.io_cq_base,
        dut.u_reg_file.io_sq_size, dut.u_reg_file.io_cq_size,
        dut.u_reg_file.io_sq_enable, dut.u_reg_file.io_cq_enable,
        dut.u_reg_file.io_cq_vector, dut.u_reg_file.io_cq_int_enable
    };

    wire [5:0] mode_copies = {dut.mode_rx, dut.mode_align, dut.mode_xbar, dut.mode_sd, dut.mode_regs, dut.mode_exec};

    // strap synchronizer reset behind the core reset synchronizer's
    real skews [0:5];
    integer skew_index;
    integer held_count = 0;
    reg held;

    task strap_release;
        begin
            skews[0] = 0.0;
            skews[1] = 0.04;
            skews[2] = 0.1;
            skews[3] = 0.2;
            skews[4] = 0.5;
            skews[5] = 1.0;
            mode_nvme = 1'b1;
            for (skew_index = 0; skew_index < 6; skew_index = skew_index + 1) begin
                #0.37;
                rst_core_n = 1'b0;
                #200;
                @(posedge clk_core);
                #(7.5 - 0.05);

                // a synchronizer whose reset is still asserted at the release
                // keeps its flops cleared for the skew. Its flops are forced
                // rather than its reset pin, because the simulator may merge
                // that pin with the port.
                held = dut.u_mode_sync.rst_n;
                rst_core_n = 1'b1;
                if (held !== 1'b1 && skews[skew_index] > 0) begin
                    held_count = held_count + 1;
                    force dut.u_mode_sync.stage1 = 1'b0;
                    force dut.u_mode_sync.stage2 = 1'b0;
                    #(skews[skew_index]);
                    release dut.u_mode_sync.stage1;
                    release dut.u_mode_sync.stage2;
                end
                repeat (30) @(posedge clk_core);
                $display("rst_core_n released 0.05 ns before a clk_core edge, strap synchronizer reset %b at release and held %0.2f ns longer: mode copies %b",
                         held, held === 1'b1 ? 0.0 : skews[skew_index], mode_copies);
                if (mode_copies !== 6'b111111)
                    fail_check("mode copies show SD mode with mode_nvme at 1");
            end
            if (held_count == 0)
                $display("the strap synchronizer has no reset asserted at the core reset release, so no skew applies");
        end
    endtask

    // ring write to queue 4 sizes (2C) with rst_ring_n on its request fields
    // close to the clk_core edge that decodes them. One field bit is forced to
    // its reset value before that edge, and the reset itself comes after it,
    // as when the reset reaches that flop first.
    reg [632:0] registers_before;
    reg [632:0] registers_after;
    reg [632:0] trial_before;
    reg [632:0] trial_after;
    reg [7:0] index_before;
    reg [7:0] index_cleared;
    reg [7:0] index_reset;
    reg [31:0] data_before;
    reg [31:0] data_cleared;
    reg [31:0] data_reset;
    reg [7:0] index_early;
    reg [31:0] data_early;
    reg toggle;
    reg on_index;
    integer pick;
    integer position;
    integer core_edge;
    integer late;
    integer waited;
    integer forced_count = 0;
    integer trials = 0;
    integer landed = 0;
    real after;

    task ring_reset_write;
        begin
            ring_write_settled(8'h24, 32'h0011_0022);
            ring_write_settled(8'h28, 32'h1234_5000);
            ring_write_settled(8'h2C, 32'h00AB_00CD);
            registers_after = registers;
            ring_write_settled(8'h2C, 32'h0033_0044);
            registers_before = registers;
            if (registers_before === registers_after || ^registers_before === 1'bx)
                fail_check("ring writes to 2C do not reach the queue 4 sizes");

            // request bits that the ring reset clears
            index_before = dut.ring_index;
            data_before = dut.ring_wdata;
            @(posedge clk_ring);
            #0.37;
            rst_ring_n = 1'b0;
            #0.1;
            index_cleared = index_before ^ dut.ring_index;
            index_reset = dut.ring_index;
            data_cleared = data_before ^ dut.ring_wdata;
            data_reset = dut.ring_wdata;
            #160.37;
            rst_ring_n = 1'b1;
            repeat (8) @(posedge clk_ring);
            $display("rst_ring_n clears request index bits %b and data bits %h", index_cleared, data_cleared);

            for (pick = 0; pick < 5; pick = pick + 1)
                for (core_edge = 2; core_edge <= 5; core_edge = core_edge + 1)
                    for (late = 0; late < 2; late = late + 1) begin
                        on_index = pick < 3;
                        position = pick == 0 ? 3 : pick == 1 ? 2 : pick == 2 ? 5 : pick == 3 ? 0 : 16;
                        after = late ? 0.7 : 0.2;
                        // a miss of an earlier write stays in its register, so each
                        // write is judged against the state just before it
                        ring_write_settled(8'h2C, 32'h0033_0044);
                        trial_before = registers;
                        trial_after = registers ^ registers_before ^ registers_after;
                        toggle = dut.ring_req;
                        fork
                            ring_frame(1'b1, 8'h2C, 32'h00AB_00CD);
                            begin
                                waited = 0;
                                while (dut.ring_req === toggle && waited <= 2000) begin
                                    @(posedge clk_core);
                                    waited = waited + 1;
                                end
                            end
                        join
                        if (waited > 2000)
                            fail_check("ring write to 2C never reached the core");
                        repeat (core_edge - 2) @(posedge clk_core);
                        #(7.5 - 1.2 + after);
                        if (on_index && index_cleared[position]) begin
                            index_early = dut.ring_index;
                            index_early[position] = index_reset[position];
                            force dut.ring_index = index_early;
                            forced_count = forced_count + 1;
                        end
                        if (!on_index && data_cleared[position]) begin
                            data_early = dut.ring_wdata;
                            data_early[position] = data_reset[position];
                            force dut.ring_wdata = data_early;
                            forced_count = forced_count + 1;
                        end
                        #1.2;
                        rst_ring_n = 1'b0;
                        #0.1;
                        release dut.ring_index;
                        release dut.ring_wdata;
                        #160.37;
                        rst_ring_n = 1'b1;
                        repeat (16) @(posedge clk_ring);
                        trials = trials + 1;
                        if (registers === trial_after)
                            landed = landed + 1;
                        if (registers !== trial_before && registers !== trial_after) begin
                            $display("rst_ring_n %0.1f ns after clk_core edge %0d of the request, %0s bit %0d cleared %0.1f ns before that edge: SQ and CQ sizes %h %h, expected %h %h or %h %h%0s",
                                     after, core_edge, on_index ? "index" : "data", position, 1.2 - after,
                                     registers[87:56], registers[55:24], trial_before[87:56], trial_before[55:24],
                                     trial_after[87:56], trial_after[55:24],
                                     {registers[632:88], registers[23:0]} !== {trial_before[632:88], trial_before[23:0]} ?
                                     ", and registers other than the sizes changed" : "");
                            fail_check("a ring write of 00AB00CD to 2C landed elsewhere or with other data");
                        end
                    end
            $display("%0d ring writes against rst_ring_n, %0d with a request bit cleared ahead of the reset, %0d landed in 2C",
                     trials, forced_count, landed);
        end
    endtask

    initial begin
        #1;
        rst_core_n = 1'b0;
        rst_sd_n = 1'b0;
        rst_ring_n = 1'b0;
        #200;
        rst_ring_n = 1'b1;
        rst_sd_n = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (40) @(posedge clk_core);

        strap_release;
        repeat (16) @(posedge clk_ring);
        ring_reset_write;

        if (failures == 0)
            $display("RESET SKEW PASS");
        else
            $display("RESET SKEW FAIL %0d checks", failures);
        $finish;
    end

endmodule
