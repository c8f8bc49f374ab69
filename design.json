{
  "top": "kvb_top",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "kvb_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "spec": "doc/interface.rst",
  "model": "model/kvb_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "kvb_slice"],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.mk",
    "sdc": ["constraints/kvb_top.func.sdc", "constraints/kvb_top.shift.sdc"]
  },
  "goal": {"figure": "pair_cycles_times_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
