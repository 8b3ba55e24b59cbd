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

# Partition budgets, against the endpoint's mean clock arrival, as derived
# in the partition budget document: setup from the first placement of every
# level, hold from the levels' mean clock arrivals measured in run r11.
# The slice links come first, since the shader ports share their prefixes.
[[timing.port]]
name = ["rec*_slice_*"]
modes = ["func"]
input_ns = [-0.008, 0.537]
output_ns = [-0.008, 0.550]

[[timing.port]]
name = ["cmt*_slice_*"]
modes = ["func"]
input_ns = [-0.008, 0.530]
output_ns = [-0.008, 0.553]

[[timing.port]]
name = ["rec*", "cmt*"]
modes = ["func"]
input_ns = [-0.008, 0.430]
output_ns = [-0.008, 0.430]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [-0.008, 0.530]
output_ns = [-0.008, 0.583]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.030, 0.658]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.008, 0.380]
output_ns = [-0.008, 0.493]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.030, 2.25]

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
