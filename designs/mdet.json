{
  "top": "mdet",
  "files": [
    "rtl/mdet_pkg.sv",
    "rtl/mdet_sram.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_sync.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_gated_reg.sv",
    "rtl/mdet_lane*.sv",
    "rtl/mdet_ahb_slave.sv",
    "rtl/mdet_pass_ctrl.sv",
    "rtl/mdet_counters.sv",
    "rtl/mdet_column_ctrl.sv",
    "rtl/mdet_dispatch.sv",
    "rtl/mdet_tone_stage.sv",
    "rtl/mdet_apri_stage.sv",
    "rtl/mdet_merge_stage.sv",
    "rtl/mdet_llr_out.sv",
    "rtl/mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mdet_tb",
    "files": ["tb/mdet_ref_pkg.sv", "tb/mdet_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=bubbles", "+test=bubbles +seed=2", "+test=qam", "+test=counts", "+test=strong", "+test=rst_det", "+test=rst_short", "+test=rst_fab", "+test=abort", "+test=refusals", "+test=ahb"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model.py",
  "macros": ["fakeram_256x128", "mdet_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/config/mdet.tcl", "sdc": ["constraints/mdet.sdc"]},
  "goal": {"figure": "bench_candidates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
