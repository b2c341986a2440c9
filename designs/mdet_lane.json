{
  "top": "mdet_lane",
  "files": ["rtl/mdet_pkg.sv", "rtl/mdet_sram.sv", "rtl/mdet_clock_gate.sv", "rtl/mdet_lane*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mdet_lane_tb",
    "files": ["tb/mdet_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane_vectors.hex"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=bubbles", "+test=qam", "+test=strong", "+test=clip", "+test=counts", "+test=reset", "+test=vectors"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config/mdet_lane.tcl", "sdc": ["constraints/mdet_lane.sdc"]},
  "goal": {"figure": "bench_candidates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
