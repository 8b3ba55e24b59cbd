{
  "top": "eyre_phu",
  "files": ["rtl/common/*.v", "rtl/slice/*.v", "rtl/endpoint/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "eyre_phu_tb",
    "files": ["model/phu_ref_model.sv", "tb/*.sv"],
    "inc": [],
    "data": null,
    "plusargs": ["+test=workload", "+test=latency,interval", "+test=backpressure", "+test=errors,read_reply",
                 "+test=reset,reset_window", "+test=steering,disabled_slices", "+test=random +seed=1",
                 "+test=random +seed=2", "+test=fill,window", "+test=ecc",
                 "+test=commit_rate,commit_slices +seed=1", "+test=commit_rate +seed=3"]
  },
  "spec": "doc/spec.rst",
  "model": "model/phu_ref_model.sv",
  "macros": ["phu_slice", "phu_endpoint", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/eyre_phu/setup.tcl", "sdc": ["constraints/eyre_phu.func.sdc"]},
  "goal": {"figure": "bench_handoffs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
