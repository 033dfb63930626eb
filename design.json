{
  "top": "qrx",
  "files": [
    "rtl/qrx_sync.v",
    "rtl/qrx_reset_sync.v",
    "rtl/qrx_clock_gate.v",
    "rtl/qrx_fifo.v",
    "rtl/qrx_sram_256x128.v",
    "rtl/qrx_bank.v",
    "rtl/qrx_decode.v",
    "rtl/qrx_commit_queue.v",
    "rtl/qrx_issue.v",
    "rtl/qrx_forward.v",
    "rtl/qrx_modify.v",
    "rtl/qrx_ack_fold.v",
    "rtl/qrx_verdict.v",
    "rtl/qrx_host_port.v",
    "rtl/qrx_host_engine.v",
    "rtl/qrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "qrx_tb",
    "files": [
      "tb/qrx_model.sv",
      "tb/qrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=split",
      "+test=replay",
      "+test=credit",
      "+test=ranges",
      "+test=corereset",
      "+test=regreset",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qrx_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/qrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
