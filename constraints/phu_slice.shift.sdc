# phu_slice in mode shift (ps, fF); budgets from the partition budget document

set period 5000
source [file join [file dirname [info script]] phu_clock.sdc]

# The SRAM macros have a typical Liberty view only, so we derate their delays
# by 10% instead of 5% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads. Each output group is loaded with the longest top wire
# that it drives in any of the four places, as extracted in run r11, and
# 1 fF for the pin at its end.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 36 [get_ports {rec_valid rec_data*}]
set_load 23 [get_ports {rsm_valid rsm_data* rsm_port rsm_error}]
set_load 26 [get_ports -filter "direction == output" cfg_*]
set_load 24 [get_ports scan_out*]
set_load 12 [get_ports cmt_credit]
set_load 11 [get_ports sus_credit]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester through the top, 45% of the period on every port
set inputs [get_ports -filter "direction == input" {sus_* rsm_* rec_* cmt_* cfg_* rst_n scan_en scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2250 $inputs
set_input_delay {*}$outside -min -8 $inputs
set_output_delay {*}$outside -max 2250 $outputs
set_output_delay {*}$outside -min -8 $outputs

# The reset leaves the top's reset register in this mode too, so it
# changes no earlier than in mode func
set_input_delay {*}$outside -min 30 [get_ports rst_n]
