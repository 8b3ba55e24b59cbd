# eyre_phu in mode shift (ps, fF)

set period 5000
source [file join [file dirname [info script]] phu_clock.sdc]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports -filter "direction == output" {sus* rsm* scan_out*}]
set_load 5 [get_ports -filter "direction == output" {rec* cmt*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester, 40% of the period on every port
set inputs [get_ports -filter "direction == input" {sus* rsm* rec* cmt* rst_n scan_en scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
