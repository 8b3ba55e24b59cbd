# eyre-phu endpoint partition as implemented
include = "signoff/phu_endpoint.limits.toml"
design = "designs/phu_endpoint.json"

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
# flat in run r17 with a margin of 5 ps, with one budget for each slice on the
# slice links (partition budget document, section Measured budgets). They
# follow the endpoint's constraints. The slice links come first, since the
# shader ports share their prefixes.
[[timing.port]]
name = ["rec0_slice_*"]
modes = ["func"]
input_ns = [0.145, 0.525]
output_ns = [0.067, 0.347]

[[timing.port]]
name = ["rec1_slice_*"]
modes = ["func"]
input_ns = [0.043, 0.203]
output_ns = [0.050, 0.365]

[[timing.port]]
name = ["rec2_slice_*"]
modes = ["func"]
input_ns = [0.064, 0.488]
output_ns = [0.064, 0.348]

[[timing.port]]
name = ["rec3_slice_*"]
modes = ["func"]
input_ns = [0.071, 0.519]
output_ns = [0.028, 0.312]

[[timing.port]]
name = ["cmt0_slice_*"]
modes = ["func"]
input_ns = [0.134, 0.319]
output_ns = [0.054, 0.463]

[[timing.port]]
name = ["cmt1_slice_*"]
modes = ["func"]
input_ns = [0.072, 0.170]
output_ns = [-0.019, 0.251]

[[timing.port]]
name = ["cmt2_slice_*"]
modes = ["func"]
input_ns = [0.153, 0.343]
output_ns = [0.044, 0.456]

[[timing.port]]
name = ["cmt3_slice_*"]
modes = ["func"]
input_ns = [0.072, 0.170]
output_ns = [-0.018, 0.245]

[[timing.port]]
name = ["rec*", "cmt*"]
modes = ["func"]
input_ns = [0.003, 0.436]
output_ns = [-0.026, 0.606]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.077, 0.459]
output_ns = [0.021, 0.494]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.249, 0.424]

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
input_ns = [0.145, 2.25]
output_ns = [0.067, 2.25]

[[timing.port]]
name = ["rec1_slice_*"]
modes = ["shift"]
input_ns = [0.043, 2.25]
output_ns = [0.050, 2.25]

[[timing.port]]
name = ["rec2_slice_*"]
modes = ["shift"]
input_ns = [0.064, 2.25]
output_ns = [0.064, 2.25]

[[timing.port]]
name = ["rec3_slice_*"]
modes = ["shift"]
input_ns = [0.071, 2.25]
output_ns = [0.028, 2.25]

[[timing.port]]
name = ["cmt0_slice_*"]
modes = ["shift"]
input_ns = [0.134, 2.25]
output_ns = [0.054, 2.25]

[[timing.port]]
name = ["cmt1_slice_*"]
modes = ["shift"]
input_ns = [0.072, 2.25]
output_ns = [-0.019, 2.25]

[[timing.port]]
name = ["cmt2_slice_*"]
modes = ["shift"]
input_ns = [0.153, 2.25]
output_ns = [0.044, 2.25]

[[timing.port]]
name = ["cmt3_slice_*"]
modes = ["shift"]
input_ns = [0.072, 2.25]
output_ns = [-0.018, 2.25]

[[timing.port]]
name = ["rec*", "cmt*"]
modes = ["shift"]
input_ns = [0.003, 2.25]
output_ns = [-0.026, 2.25]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.077, 2.25]
output_ns = [0.021, 2.25]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.249, 2.25]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.040, 2.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.061, 2.38]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.019, 2.25]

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
