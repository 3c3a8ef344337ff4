{
  "top": "hornpipe",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/scan_enable_gate.sv",
    "rtl/lib/scan_tie.sv",
    "rtl/lib/sram_1024x64.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/crc32_byte.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/us_rx.sv",
    "rtl/pass_through.sv",
    "rtl/ds_tx.sv",
    "rtl/us_tx.sv",
    "rtl/resp_merge.sv",
    "rtl/ds_rx.sv",
    "rtl/ds_fifo.sv",
    "rtl/ds_link_reset.sv",
    "rtl/bank.sv",
    "rtl/response_slots.sv",
    "rtl/vault_window.sv",
    "rtl/vault_ctrl.sv",
    "rtl/spi_shifter.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist.sv",
    "rtl/hornpipe_core.sv",
    "rtl/hornpipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "us_rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ds_rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hornpipe_tb",
    "files": [
      "tb/link_pkg.sv",
      "model/hornpipe_ref.sv",
      "tb/scoreboard.sv",
      "tb/link_port.sv",
      "tb/link_host.sv",
      "tb/link_neighbour.sv",
      "tb/spi_host.sv",
      "tb/hornpipe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=errors",
      "+test=credits",
      "+test=chain_end",
      "+test=resets",
      "+test=stale_init",
      "+test=crossings",
      "+test=registers",
      "+test=bist",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hornpipe_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hornpipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
