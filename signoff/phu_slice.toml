# eyre-phu slice partition as implemented
include = "signoff/phu_slice.limits.toml"
design = "designs/phu_slice.json"

[files]
synth = "build/phu_slice/synth.v"
def = "build/phu_slice/final.def"
gds = "build/phu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phu_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Partition budgets, against the slice's mean clock arrival, as measured flat
# in run r17 at the worst of the four places with a margin of 5 ps (partition
# budget document, section Measured budgets). They follow the slice's
# constraints.
[[timing.port]]
name = ["sus_*"]
modes = ["func"]
input_ns = [0.034, 0.474]
output_ns = [-0.027, 0.314]

[[timing.port]]
name = ["rsm_*"]
modes = ["func"]
input_ns = [0.090, 0.291]
output_ns = [-0.054, 0.478]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.095, 0.343]
output_ns = [-0.034, 0.561]

[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
input_ns = [0.033, 0.372]
output_ns = [0.005, 0.415]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.064, 0.327]
output_ns = [0.022, 0.483]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.153, 0.357]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.008, 0.380]
output_ns = [-0.008, 0.493]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["sus_*"]
modes = ["shift"]
input_ns = [0.034, 2.25]
output_ns = [-0.027, 2.25]

[[timing.port]]
name = ["rsm_*"]
modes = ["shift"]
input_ns = [0.090, 2.25]
output_ns = [-0.054, 2.25]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
input_ns = [0.095, 2.25]
output_ns = [-0.034, 2.25]

[[timing.port]]
name = ["cmt_*"]
modes = ["shift"]
input_ns = [0.033, 2.25]
output_ns = [0.005, 2.25]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.064, 2.25]
output_ns = [0.022, 2.25]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.153, 2.25]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.087, 2.252]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.108, 2.622]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.058, 2.493]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.008, 2.25]
output_ns = [-0.008, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
