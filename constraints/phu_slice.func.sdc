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

# Every budget is what the outside asked of the port flat in run r16c, at the
# worst of the four places: inputs their latest arrival at SS and earliest at
# SS or FF, outputs the time that the outside needs after the pin and the
# earliest time at which it lets the pin change (partition budget document,
# section Measured budgets).
# The outputs' figures in brackets count from the reference's clock late at
# SS and early at FF, as measured; the partition's own timer captures an
# output at the reference's early clock for setup and its late clock for
# hold, apart from the launching register below the tree's root buffer.
# Each output budget therefore counts from the reference with its path
# below the root at that other extreme, which is r16c's late less early
# arrival of the reference less that of the root (at least 41 ps at SS and
# 26 ps at FF in every place): -max is r16c's figure less 41 ps and -min
# r16c's figure plus 26 ps (section Outputs and the reference's own
# variation).

# suspend from the top's steering, west edge, into the suspend queue's landing register
# (r16c: latest 402.3 ps at slice 1, earliest 32.4 ps at slice 0)
set suspend_inputs [get_ports {sus_valid sus_data* sus_port}]
set_input_delay {*}$outside -max 403 $suspend_inputs
set_input_delay {*}$outside -min 32 $suspend_inputs
# (r16c: 387.2 ps after the pin at slice 1, -3.9 ps at slice 2)
set_output_delay {*}$outside -max 347 [get_ports sus_credit]
set_output_delay {*}$outside -min 22 [get_ports sus_credit]

# resume to the top's resume queues, west edge
# (r16c: 532.7 ps after the pin at slice 3, -43.1 ps at slice 0)
set resume_outputs [get_ports {rsm_valid rsm_data* rsm_port rsm_error}]
set_output_delay {*}$outside -max 492 $resume_outputs
set_output_delay {*}$outside -min -18 $resume_outputs
# (r16c: latest 340.5 ps at slice 3, earliest 85.1 ps at slice 0)
set_input_delay {*}$outside -max 341 [get_ports rsm_credit*]
set_input_delay {*}$outside -min 85 [get_ports rsm_credit*]

# records to the endpoint, east edge. Slice 0's cross slice 1 on the top's wires
# and set the budget, which leaves the slice 94 ps of the cycle, less than its
# share (partition budget document, section Crossings that do not fit).
# (r16c: 598.3 ps after the pin at slice 0, 19.7 ps at slice 1)
set record_outputs [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 558 $record_outputs
set_output_delay {*}$outside -min 45 $record_outputs
# (r16c: latest 343.5 ps at slice 0, earliest 100.1 ps at slice 3)
set_input_delay {*}$outside -max 344 [get_ports rec_credit]
set_input_delay {*}$outside -min 100 [get_ports rec_credit]

# commits from the endpoint, east edge, into the commit queue's landing register
# (r16c: latest 358.7 ps at slice 0, earliest 18.9 ps at slice 3)
set commit_inputs [get_ports {cmt_valid cmt_data*}]
set_input_delay {*}$outside -max 359 $commit_inputs
set_input_delay {*}$outside -min 18 $commit_inputs
# (r16c: 411.5 ps after the pin at slice 2, 35.8 ps at slice 1)
set_output_delay {*}$outside -max 371 [get_ports cmt_credit]
set_output_delay {*}$outside -min 61 [get_ports cmt_credit]

# configuration from and status to the endpoint
# (r16c: inputs latest 298.0 ps at slice 0, earliest 54.1 ps at slice 3; outputs
# 482.2 ps after the pin at slice 2, 57.8 ps at slice 3)
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 299 $config_inputs
set_input_delay {*}$outside -min 54 $config_inputs
set_output_delay {*}$outside -max 442 $config_outputs
set_output_delay {*}$outside -min 83 $config_outputs

# reset from the top's reset register at the die centre
# (r16c: latest 431.6 ps at slice 3, earliest 173.1 ps at slice 0)
set_input_delay {*}$outside -max 432 [get_ports rst_n]
set_input_delay {*}$outside -min 173 [get_ports rst_n]

# scan from the top. scan_en is held at 0 above, so these have no path in this
# mode and keep the budgets of the plan.
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min -8 $test_inputs
set_output_delay {*}$outside -max 493 [get_ports scan_out*]
set_output_delay {*}$outside -min -8 [get_ports scan_out*]
