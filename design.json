{
  "top": "kedah_esh",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.869, "target_ns": 0.869},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "esh_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/interface.rst",
  "model": "tb/esh_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_2048x39", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "grants_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
