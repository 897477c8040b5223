{
  "top": "nfe",
  "files": [
    "rtl/async_fifo.v",
    "rtl/be_if.v",
    "rtl/clock_gate.v",
    "rtl/cmd_exec.v",
    "rtl/cpl_align.v",
    "rtl/cq_writer.v",
    "rtl/host_dma.v",
    "rtl/host_read_arb.v",
    "rtl/nfe.v",
    "rtl/pcie_rx.v",
    "rtl/pcie_tx.v",
    "rtl/prp_walker.v",
    "rtl/queue_mgr.v",
    "rtl/read_port.v",
    "rtl/reg_file.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/sd_engine.v",
    "rtl/sd_front.v",
    "rtl/sd_link.v",
    "rtl/skid_buffer.v",
    "rtl/slot_mgr.v",
    "rtl/sq_fetch.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x64.v",
    "rtl/stage_xbar.v",
    "rtl/sync_ff.v",
    "rtl/tag_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_sd",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sd_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nfe_tb",
    "files": [
      "model/nfe_ref.sv",
      "tb/nfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nvme_random",
      "+test=sd_mode",
      "+test=ring",
      "+test=errors",
      "+test=firmware",
      "+test=reset_each",
      "+test=reset_min",
      "+test=ready_drops",
      "+test=bar0",
      "+test=disable",
      "+test=edge_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/nfe_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/nfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
