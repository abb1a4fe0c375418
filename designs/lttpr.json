{
  "top": "lttpr",
  "files": [
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_gearbox.sv",
    "rtl/block_lock.sv",
    "rtl/descrambler.sv",
    "rtl/elastic_buffer.sv",
    "rtl/scrambler.sv",
    "rtl/tx_gearbox.sv",
    "rtl/lane_status.sv",
    "rtl/lane.sv",
    "rtl/deskew.sv",
    "rtl/link_control.sv",
    "rtl/aux_snoop.sv",
    "rtl/train_upstream.sv",
    "rtl/train_downstream.sv",
    "rtl/repeater_regs.sv",
    "rtl/reg_port.sv",
    "rtl/lttpr.sv"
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
      "tb/lttpr_tb_pkg.sv",
      "tb/tx_monitor.sv",
      "tb/lttpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset",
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
  "model": "model/lttpr_model.py",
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
