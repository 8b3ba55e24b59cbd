# phu_slice in mode func (ps, fF); budgets from the partition budget document

set period 714
source [file join [file dirname [info script]] phu_clock.sdc]

# The SRAM macros have a typical Liberty view only, so we derate their delays
# by 10% instead of 5% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan_en is held at 0 in mission mode. It fans out to every scan flop and
# clock gate of the slice, which no 714 ps cycle can distribute, so it is
# timed as data in mode shift only.
set_case_analysis 0 [get_ports scan_en]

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

# suspend from the top's steering, west edge, into the suspend queue's landing register
set suspend_inputs [get_ports {sus_valid sus_data* sus_port}]
set_input_delay {*}$outside -max 465 $suspend_inputs
set_input_delay {*}$outside -min -8 $suspend_inputs
set_output_delay {*}$outside -max 533 [get_ports sus_credit]
set_output_delay {*}$outside -min -8 [get_ports sus_credit]

# resume to the top's resume queues, west edge
set resume_outputs [get_ports {rsm_valid rsm_data* rsm_port rsm_error}]
set_output_delay {*}$outside -max 553 $resume_outputs
set_output_delay {*}$outside -min -8 $resume_outputs
set_input_delay {*}$outside -max 420 [get_ports rsm_credit*]
set_input_delay {*}$outside -min -8 [get_ports rsm_credit*]

# records to the endpoint, east edge
set record_outputs [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 583 $record_outputs
set_output_delay {*}$outside -min -8 $record_outputs
set_input_delay {*}$outside -max 570 [get_ports rec_credit]
set_input_delay {*}$outside -min -8 [get_ports rec_credit]

# commits from the endpoint, east edge, into the commit queue's landing register
set commit_inputs [get_ports {cmt_valid cmt_data*}]
set_input_delay {*}$outside -max 523 $commit_inputs
set_input_delay {*}$outside -min -8 $commit_inputs
set_output_delay {*}$outside -max 543 [get_ports cmt_credit]
set_output_delay {*}$outside -min -8 [get_ports cmt_credit]

# configuration from and status to the endpoint
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 570 $config_inputs
set_input_delay {*}$outside -min -8 $config_inputs
set_output_delay {*}$outside -max 533 $config_outputs
set_output_delay {*}$outside -min -8 $config_outputs

# reset from the top's reset register at the die centre
set_input_delay {*}$outside -max 612 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]

# scan from the top
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min -8 $test_inputs
set_output_delay {*}$outside -max 493 [get_ports scan_out*]
set_output_delay {*}$outside -min -8 [get_ports scan_out*]
