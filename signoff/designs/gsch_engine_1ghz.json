{
  "top": "gsch_engine",
  "files": [
    "rtl/gsch_clock_gate.v",
    "rtl/gsch_engine.v",
    "rtl/gsch_engine_banks.v",
    "rtl/gsch_engine_grant.v",
    "rtl/gsch_engine_input.v",
    "rtl/gsch_engine_list.v",
    "rtl/gsch_engine_refill.v",
    "rtl/gsch_engine_slice_port.v",
    "rtl/gsch_engine_wbuf.v",
    "rtl/gsch_ram256x128.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gsch_tb",
    "files": [
      "rtl/gsch_arrival_fifo.v",
      "rtl/gsch_axil_regs.v",
      "rtl/gsch_clock_divider.v",
      "rtl/gsch_grant_fifo.v",
      "rtl/gsch_rf128x64.v",
      "rtl/gsch_rf64x64.v",
      "rtl/gsch_slice.v",
      "rtl/gsch_slice_flop_level.v",
      "rtl/gsch_slice_leaf.v",
      "rtl/gsch_slice_macro_level.v",
      "rtl/gsch_sync.v",
      "rtl/gsch_top.v",
      "model/gsch_model.sv",
      "tb/gsch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=refill",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=errors",
      "+test=backpressure",
      "+test=config",
      "+test=ownership",
      "+test=totals",
      "+test=order",
      "+test=corners"
    ],
    "instance": "dut.u_engine"
  },
  "spec": "doc/spec.rst",
  "model": "model/gsch_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/gsch_engine_1ghz.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
