# eyre-phu endpoint partition as implemented
include = "signoff/phu_endpoint.limits.toml"
design = "designs/phu_endpoint.json"

# The constraint audits (clocks, sdc, constrained, exceptions) took 69 minutes on
# the endpoint of run r34 and ran past their 60-minute time-out on run r35 with
# CI beside them; every tool's time-out is five times the default
patience = 5

[files]
synth = "build/phu_endpoint/synth.v"
def = "build/phu_endpoint/final.def"
gds = "build/phu_endpoint/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phu_endpoint.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phu_endpoint.shift.sdc"]

# The slices around the endpoint in the bench hold these SRAMs.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Partition budgets, against the endpoint's mean clock arrival, as measured
# flat in run r16c, with one budget for each slice on the slice links
# (partition budget document, section Measured budgets). They follow the
# endpoint's constraints. The slice links come first, since the shader ports
# share their prefixes.
[[timing.port]]
name = ["rec0_slice_*"]
modes = ["func"]
input_ns = [0.155, 0.457]
output_ns = [0.134, 0.374]

[[timing.port]]
name = ["rec1_slice_*"]
modes = ["func"]
input_ns = [0.057, 0.187]
output_ns = [0.093, 0.339]

[[timing.port]]
name = ["rec2_slice_*"]
modes = ["func"]
input_ns = [0.075, 0.415]
output_ns = [0.126, 0.379]

[[timing.port]]
name = ["rec3_slice_*"]
modes = ["func"]
input_ns = [0.083, 0.397]
output_ns = [0.095, 0.336]

[[timing.port]]
name = ["cmt0_slice_*"]
modes = ["func"]
input_ns = [0.136, 0.302]
output_ns = [0.077, 0.410]

[[timing.port]]
name = ["cmt1_slice_*"]
modes = ["func"]
input_ns = [0.069, 0.140]
output_ns = [0.023, 0.211]

[[timing.port]]
name = ["cmt2_slice_*"]
modes = ["func"]
input_ns = [0.151, 0.325]
output_ns = [0.098, 0.432]

[[timing.port]]
name = ["cmt3_slice_*"]
modes = ["func"]
input_ns = [0.065, 0.134]
output_ns = [0.019, 0.212]

[[timing.port]]
name = ["rec*", "cmt*"]
modes = ["func"]
input_ns = [0.004, 0.446]
output_ns = [-0.011, 0.535]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.078, 0.382]
output_ns = [0.055, 0.423]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.283, 0.494]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.008, 0.380]
output_ns = [-0.008, 0.493]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rec0_slice_*"]
modes = ["shift"]
input_ns = [0.155, 2.25]
output_ns = [0.134, 2.25]

[[timing.port]]
name = ["rec1_slice_*"]
modes = ["shift"]
input_ns = [0.057, 2.25]
output_ns = [0.093, 2.25]

[[timing.port]]
name = ["rec2_slice_*"]
modes = ["shift"]
input_ns = [0.075, 2.25]
output_ns = [0.126, 2.25]

[[timing.port]]
name = ["rec3_slice_*"]
modes = ["shift"]
input_ns = [0.083, 2.25]
output_ns = [0.095, 2.25]

[[timing.port]]
name = ["cmt0_slice_*"]
modes = ["shift"]
input_ns = [0.136, 2.25]
output_ns = [0.077, 2.25]

[[timing.port]]
name = ["cmt1_slice_*"]
modes = ["shift"]
input_ns = [0.069, 2.25]
output_ns = [0.023, 2.25]

[[timing.port]]
name = ["cmt2_slice_*"]
modes = ["shift"]
input_ns = [0.151, 2.25]
output_ns = [0.098, 2.25]

[[timing.port]]
name = ["cmt3_slice_*"]
modes = ["shift"]
input_ns = [0.065, 2.25]
output_ns = [0.019, 2.25]

[[timing.port]]
name = ["rec*", "cmt*"]
modes = ["shift"]
input_ns = [0.004, 2.25]
output_ns = [-0.011, 2.25]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.078, 2.25]
output_ns = [0.055, 2.25]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.283, 2.25]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.049, 2.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.046, 2.355]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.015, 2.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.008, 2.25]
output_ns = [-0.008, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Bits 63:54 of a commit are reserved and ignored (interface, Commit)
[[allow]]
what = "unread_input"
names = ["cmt*_data[54]", "cmt*_data[55]", "cmt*_data[56]", "cmt*_data[57]", "cmt*_data[58]", "cmt*_data[59]", "cmt*_data[60]", "cmt*_data[61]", "cmt*_data[62]", "cmt*_data[63]"]
reason = "reserved bits of the commit word, ignored by the decoder"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
