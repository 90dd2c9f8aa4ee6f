{
  "top": "rotondo_hqs",
  "files": [
    "rtl/hqs_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ref_rst_n", "active": "low", "sync": false},
    {"port": "axi_aresetn", "active": "low", "sync": false}
  ],
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"],
  "bench": {
    "top": "hqs_tb",
    "files": ["model/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rotondo_hqs_flow.sdc"]},
  "goal": {"figure": "bench_dispatch_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["EDGE: Event-Driven GPU Execution, sections III-A to III-C"]}
}
