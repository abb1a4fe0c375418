{
  "top": "lttpr",
  "files": [
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rx_gearbox.sv",
    "build/eco/src/rtl/block_lock.sv",
    "build/eco/src/rtl/descrambler.sv",
    "build/eco/src/rtl/elastic_buffer.sv",
    "build/eco/src/rtl/scrambler.sv",
    "build/eco/src/rtl/tx_gearbox.sv",
    "build/eco/src/rtl/lane_status.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/deskew.sv",
    "build/eco/src/rtl/link_control.sv",
    "build/eco/src/rtl/aux_snoop.sv",
    "build/eco/src/rtl/train_upstream.sv",
    "build/eco/src/rtl/train_downstream.sv",
    "build/eco/src/rtl/repeater_regs.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/lttpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lttpr_tb",
    "files": [
      "build/eco/src/tb/lttpr_tb_pkg.sv",
      "build/eco/src/tb/tx_monitor.sv",
      "build/eco/src/tb/lttpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window +cases=build/eco/src/tests/cases",
      "+test=lock",
      "+test=adjust",
      "+test=skew",
      "+test=lanes",
      "+test=txready",
      "+test=aux",
      "+test=regs",
      "+test=resets",
      "+test=resets +seed=5",
      "+test=fillerror"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/lttpr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lttpr/config.mk",
    "sdc": [
      "constraints/lttpr_func.sdc",
      "constraints/lttpr_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
