# eyre_phu in mode func (ps, fF)

set period 714
source [file join [file dirname [info script]] phu_clock.sdc]

# scan_en is held at 0 in mission mode. Its fan-out reaches every scan flop
# and clock gate of all levels, which no 714 ps cycle can distribute, so it is
# timed as data in mode shift only.
set_case_analysis 0 [get_ports scan_en]

# Each partition ANDs its chain ends with scan_en, so its scan outputs are 0
# in mission mode. Their views carry the chains' clk to scan_out arcs for
# mode shift, and this case analysis keeps them out of func. The top
# testbench asserts these pins low on every edge where scan_en is low.
set_case_analysis 0 [get_pins {u_slice*/scan_out* u_endpoint/scan_out*}]

# Each partition gates its scan inputs with scan_en as well, so in mission
# mode nothing reaches a register from them, though their views hold setup
# and hold checks for mode shift. The top testbench moves scan_in on every
# edge while scan_en is low, and the model's checks would catch any of it
# reaching a register.
set_false_path -to [get_pins {u_slice*/scan_in* u_endpoint/scan_in*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports -filter "direction == output" {sus* rsm* scan_out*}]
set_load 5 [get_ports -filter "direction == output" {rec* cmt*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# traversal unit, abutted on the west edge
set west_inputs [get_ports -filter "direction == input" {sus* rsm*}]
set west_outputs [get_ports -filter "direction == output" {sus* rsm*}]
set_input_delay {*}$outside -max 286 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 286 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# shader, across the core on the east edge
set east_inputs [get_ports -filter "direction == input" {rec* cmt*}]
set east_outputs [get_ports -filter "direction == output" {rec* cmt*}]
set_input_delay {*}$outside -max 357 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 357 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# reset and scan at mid-south
set south_inputs [get_ports {rst_n scan_en scan_in*}]
set south_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 357 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 357 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
