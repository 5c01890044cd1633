{
  "top": "murrelet_rse",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_g4", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_g3", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "clk_host", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "clk_rst_n", "active": "low", "sync": false},
    {"port": "host_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "murrelet_rse_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/gen4.sdc"]},
  "goal": {"figure": "bench_packet_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
