{
  "top": "shimla_me",
  "files": [
    "rtl/shimla_pkg.sv",
    "rtl/shimla_me.sv",
    "rtl/shimla_ingress.sv",
    "rtl/shimla_sequencer.sv",
    "rtl/shimla_refbuf.sv",
    "rtl/shimla_corr.sv",
    "rtl/shimla_lane.sv",
    "rtl/shimla_layer1.sv",
    "rtl/shimla_layer2.sv",
    "rtl/shimla_egress.sv",
    "rtl/shimla_requant.sv",
    "rtl/shimla_product.sv",
    "rtl/shimla_sram_256x64.sv",
    "rtl/shimla_sram_128x64.sv",
    "rtl/shimla_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "shimla_me_tb",
    "files": ["tb/shimla_me_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=config_inside",
      "+test=config_inside +gap=2000",
      "+test=order_random +pause=20 +seed=3",
      "+test=order_illegal",
      "+test=reset_ingress",
      "+test=reset_egress +hold_before_reset=300",
      "+test=reset_weights",
      "+test=uniform",
      "+test=malformed",
      "+test=extremes",
      "+test=backpressure +pause=40 +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/shimla_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_vector", "claimed": 42},
  "lineage": {"kind": "own", "documents": []}
}
