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

# Partition budgets, against the slice's mean clock arrival, as derived in the
# partition budget document: setup from the first placement of every level,
# hold from the levels' mean clock arrivals measured in run r11.
[[timing.port]]
name = ["sus_*"]
modes = ["func"]
input_ns = [-0.008, 0.465]
output_ns = [-0.008, 0.533]

[[timing.port]]
name = ["rsm_*"]
modes = ["func"]
input_ns = [-0.008, 0.420]
output_ns = [-0.008, 0.553]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [-0.008, 0.570]
output_ns = [-0.008, 0.583]

[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
input_ns = [-0.008, 0.523]
output_ns = [-0.008, 0.543]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [-0.008, 0.570]
output_ns = [-0.008, 0.533]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.030, 0.612]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
