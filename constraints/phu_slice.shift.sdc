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

# The tester drives the top's ports, so every port has 45% of the period
# (2250 ps) as its latest delay wherever the outside asked for less flat in
# run r16c. The earliest delays are those of mode func, since the same paths
# hold in this mode, and the scan ports' are measured in this mode
# (partition budget document, section Measured budgets).
# The outputs' earliest delays are r16c's figures plus 26 ps, as in mode func,
# and so are the scan outputs' (section Outputs and the reference's own
# variation).

# suspend from the top's steering, west edge
set suspend_inputs [get_ports {sus_valid sus_data* sus_port}]
set_input_delay {*}$outside -max 2250 $suspend_inputs
set_input_delay {*}$outside -min 32 $suspend_inputs
set_output_delay {*}$outside -max 2250 [get_ports sus_credit]
set_output_delay {*}$outside -min 22 [get_ports sus_credit]

# resume to the top's resume queues, west edge
set resume_outputs [get_ports {rsm_valid rsm_data* rsm_port rsm_error}]
set_output_delay {*}$outside -max 2250 $resume_outputs
set_output_delay {*}$outside -min -18 $resume_outputs
set_input_delay {*}$outside -max 2250 [get_ports rsm_credit*]
set_input_delay {*}$outside -min 85 [get_ports rsm_credit*]

# records to the endpoint, east edge
set record_outputs [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 2250 $record_outputs
set_output_delay {*}$outside -min 45 $record_outputs
set_input_delay {*}$outside -max 2250 [get_ports rec_credit]
set_input_delay {*}$outside -min 100 [get_ports rec_credit]

# commits from the endpoint, east edge
set commit_inputs [get_ports {cmt_valid cmt_data*}]
set_input_delay {*}$outside -max 2250 $commit_inputs
set_input_delay {*}$outside -min 18 $commit_inputs
set_output_delay {*}$outside -max 2250 [get_ports cmt_credit]
set_output_delay {*}$outside -min 61 [get_ports cmt_credit]

# configuration from and status to the endpoint
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 2250 $config_inputs
set_input_delay {*}$outside -min 54 $config_inputs
set_output_delay {*}$outside -max 2250 $config_outputs
set_output_delay {*}$outside -min 83 $config_outputs

# reset from the top's reset register
set_input_delay {*}$outside -max 2250 [get_ports rst_n]
set_input_delay {*}$outside -min 173 [get_ports rst_n]

# scan from and to the top. The top's scan_in reaches the slices after its
# 45% (r16c: latest 2740.6 ps at slice 0, earliest 116.1 ps at slice 3;
# scan_out 2460.5 ps after the pin at slice 0, 83.5 ps at slice 3). r16c's
# scan_en, 5047.1 ps at the latest, came through the top's chain of 35
# buffers and inverters, which the scan enable tree replaces; scan_en's
# budget is measured on the tree instead (r19: latest 2257.8 ps at slice 0,
# earliest 114.7 ps at slice 1).
set_input_delay {*}$outside -max 2258 [get_ports scan_en]
set_input_delay {*}$outside -min 114 [get_ports scan_en]
set_input_delay {*}$outside -max 2741 [get_ports scan_in*]
set_input_delay {*}$outside -min 116 [get_ports scan_in*]
set_output_delay {*}$outside -max 2420 [get_ports scan_out*]
set_output_delay {*}$outside -min 109 [get_ports scan_out*]
