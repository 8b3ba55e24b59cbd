# eyre-phu top level as implemented
include = "signoff/eyre_phu.limits.toml"
design = "design.json"

# The constraint audits (clocks, sdc, constrained, exceptions) took 69 minutes on
# the endpoint of run r34 and ran past their 60-minute time-out on run r35 with
# CI beside them; every tool's time-out is five times the default
patience = 5

[files]
synth = "build/eyre_phu/synth.v"
def = "build/eyre_phu/final.def"
gds = "build/eyre_phu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eyre_phu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eyre_phu.shift.sdc"]

# SRAMs inside the slices, simulated by our own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# hardened partitions
[[macro]]
name = "phu_slice"
lef = "build/phu_slice/phu_slice.lef"
gds = "build/phu_slice/final.gds"
lib = { slow = "build/phu_slice/phu_slice_slow.lib", typical = "build/phu_slice/phu_slice_typical.lib", fast = "build/phu_slice/phu_slice_fast.lib" }

[[macro]]
name = "phu_endpoint"
lef = "build/phu_endpoint/phu_endpoint.lef"
gds = "build/phu_endpoint/final.gds"
lib = { slow = "build/phu_endpoint/phu_endpoint_slow.lib", typical = "build/phu_endpoint/phu_endpoint_typical.lib", fast = "build/phu_endpoint/phu_endpoint_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
