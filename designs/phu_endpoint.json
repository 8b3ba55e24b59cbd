{
  "top": "phu_endpoint",
  "files": ["rtl/common/phu_clock_gate.v", "rtl/endpoint/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "eyre_phu_tb",
    "instance": "dut.u_endpoint",
    "files": ["rtl/common/phu_sram_*.v", "rtl/slice/*.v", "rtl/top/*.v", "model/phu_ref_model.sv", "tb/*.sv"],
    "inc": [],
    "data": null,
    "plusargs": ["+test=workload", "+test=latency", "+test=backpressure", "+test=errors,read_reply",
                 "+test=reset,reset_window", "+test=steering,disabled_slices", "+test=interval",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=commit_rate,commit_slices +seed=1"]
  },
  "spec": "doc/spec.rst",
  "model": "model/phu_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/phu_endpoint/setup.tcl", "sdc": ["constraints/phu_endpoint.func.sdc"]},
  "goal": {"figure": "bench_handoffs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
