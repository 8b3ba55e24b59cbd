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
# in run r16c at the worst of the four places (partition budget document,
# section Measured budgets). They follow the slice's constraints.
[[timing.port]]
name = ["sus_*"]
modes = ["func"]
input_ns = [0.032, 0.403]
output_ns = [0.022, 0.347]

[[timing.port]]
name = ["rsm_*"]
modes = ["func"]
input_ns = [0.085, 0.341]
output_ns = [-0.018, 0.492]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.100, 0.344]
output_ns = [0.045, 0.558]

[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
input_ns = [0.018, 0.359]
output_ns = [0.061, 0.371]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.054, 0.299]
output_ns = [0.083, 0.442]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.173, 0.432]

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
input_ns = [0.032, 2.25]
output_ns = [0.022, 2.25]

[[timing.port]]
name = ["rsm_*"]
modes = ["shift"]
input_ns = [0.085, 2.25]
output_ns = [-0.018, 2.25]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
input_ns = [0.100, 2.25]
output_ns = [0.045, 2.25]

[[timing.port]]
name = ["cmt_*"]
modes = ["shift"]
input_ns = [0.018, 2.25]
output_ns = [0.061, 2.25]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.054, 2.25]
output_ns = [0.083, 2.25]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.173, 2.25]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.114, 2.258]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.116, 2.741]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.109, 2.420]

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
