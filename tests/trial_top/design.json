{
  "top": "trial_top",
  "files": [
    "rtl/cetu_pkg.sv",
    "rtl/cetu_sync.sv",
    "rtl/cetu_reset_sync.sv",
    "rtl/cetu_pipe.sv",
    "rtl/ihp/cetu_sram_2p.sv",
    "rtl/ihp/cetu_clock_gate.sv",
    "rtl/ihp/cetu_revision_bit.sv",
    "rtl/cetu_capture.sv",
    "rtl/cetu_order.sv",
    "rtl/cetu_tx_framer.sv",
    "rtl/cetu_rx_deframer.sv",
    "rtl/cetu_link_queue.sv",
    "rtl/cetu_horizon.sv",
    "rtl/cetu_merge.sv",
    "rtl/cetu_apb_bridge.sv",
    "rtl/cetu_regs.sv",
    "rtl/cetu.sv",
    "tests/trial_top/trial_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_base",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cetu_tb",
    "files": [
      "tests/trial_top/trial_top_dut.svh",
      "model/cetu_ref.sv",
      "tb/cetu_tb.sv"
    ],
    "inc": [
      "tests/trial_top"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=order",
      "+test=backpressure",
      "+test=crc",
      "+test=reset_base",
      "+test=reset_apb",
      "+test=wrap",
      "+test=stale",
      "+test=realign",
      "+test=regs,reinit_clear,rx_lost",
      "+test=members,reenable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/integration.rst",
  "model": "model/cetu_ref.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "cetu"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tests/trial_top/trial_top.mk",
    "sdc": [
      "tests/trial_top/func.sdc",
      "tests/trial_top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
