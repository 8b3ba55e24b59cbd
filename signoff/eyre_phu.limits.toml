# eyre-phu top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# traversal unit, abutted on the west edge
[[timing.port]]
name = "sus*"
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "rsm*"
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# shader, across the core on the east edge
[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cmt*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clock, reset and scan pins at mid-south
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# scan shift, every port against the 5 ns tester clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[goal]]
figure = "bench_handoffs_per_cycle"
min = 2.0

[[goal]]
figure = "bench_suspend_to_record_cycles"
max = 9

[[goal]]
figure = "bench_commit_to_resume_cycles"
max = 14

# outline: the partitions' outlines at their utilization with the west
# region, the channels between regions and an east channel of at most 12 um
# between the endpoint and the die's edge for the top's port buffers, about
# 1.6 times taller than wide; the endpoint with the commit buffers of 32
# places is 7.776 um wider than at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 247300
