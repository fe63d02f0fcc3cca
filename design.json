{
  "top": "kohala_ob",
  "files": [
    "rtl/ob_pkg.sv",
    "rtl/ob_sync.sv",
    "rtl/ob_clock_gate.sv",
    "rtl/ob_sram_128x64.sv",
    "rtl/ob_bank.sv",
    "rtl/ob_level_array.sv",
    "rtl/ob_match.sv",
    "rtl/ob_ingress.sv",
    "rtl/ob_ring.sv",
    "rtl/ob_config.sv",
    "rtl/ob_report_queue.sv",
    "rtl/ob_tob.sv",
    "rtl/kohala_ob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kohala_ob_tb",
    "files": [
      "tb/ob_tb_ring_host.sv",
      "tb/ob_tb_tob_receiver.sv",
      "tb/kohala_ob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sweep",
      "+test=forward",
      "+test=limits",
      "+test=rejects",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_update",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": null,
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
