{
  "top": "kvb_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kvb_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice_0",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency_query_last",
      "+test=latency_desc_last",
      "+test=latency_fill_last",
      "+test=trie",
      "+test=partial",
      "+test=backtoback",
      "+test=malformed",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=backpressure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kvb_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.mk",
    "sdc": ["constraints/kvb_slice.func.sdc", "constraints/kvb_slice.shift.sdc"]
  },
  "goal": {"figure": "pair_cycles_times_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
