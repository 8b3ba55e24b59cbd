{
  "top": "phu_slice",
  "files": ["rtl/common/*.v", "rtl/slice/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "eyre_phu_tb",
    "instance": "dut.u_slice0",
    "files": ["rtl/endpoint/*.v", "rtl/top/*.v", "model/phu_ref_model.sv", "tb/*.sv"],
    "inc": [],
    "data": null,
    "plusargs": ["+test=workload", "+test=latency", "+test=backpressure", "+test=errors", "+test=reset",
                 "+test=steering", "+test=interval", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=fill,window", "+test=ecc"]
  },
  "spec": "doc/spec.rst",
  "model": "model/phu_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/phu_slice/setup.tcl", "sdc": ["constraints/phu_slice.func.sdc"]},
  "goal": {"figure": "bench_handoffs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
