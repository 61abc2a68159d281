{
  "top": "wqs",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wqs_tb",
    "files": [
      "model/wqs_model_pkg.sv",
      "sim/cells/ICGx1_ASAP7_75t_R.v",
      "tb/ahb_master.sv",
      "tb/axi_read_slave.sv",
      "tb/axi_write_slave.sv",
      "tb/doorbell_sender.sv",
      "tb/fc_engine.sv",
      "tb/irq_sink.sv",
      "tb/wqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=resets",
      "+test=errors",
      "+test=pool",
      "+test=backpressure",
      "+test=config",
      "+test=ordering",
      "+test=review",
      "+test=drops",
      "+test=voids"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wqs_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
