# phu_endpoint in mode func (ps, fF); budgets from the partition budget document

set period 714
source [file join [file dirname [info script]] phu_clock.sdc]

# scan_en is held at 0 in mission mode. It fans out to every scan flop and
# clock gate of the endpoint, which no 714 ps cycle can distribute, so it is
# timed as data in mode shift only.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads. The slice links and the status outputs are loaded
# with the longest top wire of their group as extracted in run r11, and
# 1 fF for the pin at its end. The shader ports meet the top's port
# buffers beside the endpoint.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 31 [get_ports {cmt*_slice_valid cmt*_slice_data*}]
set_load 10 [get_ports rec*_slice_credit]
set_load 30 [get_ports -filter "direction == output" cfg_*]
set_load 17 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every budget is what the outside asked of the port flat in run r14: inputs
# their latest arrival at SS and earliest at SS or FF, outputs the time that
# the outside needs after the pin and the earliest time at which it lets the
# pin change (partition budget document, section Measured budgets). The slice
# links have one budget for each slice, since slices 0 and 2 lie a slice
# further away than slices 1 and 3.

# records from and commits to each slice, west edge. The records land in the
# record queues' landing registers. The crossings from slices 0, 2 and 3 are
# 120.9, 82.3 and 37.5 ps short flat (partition budget document, section
# Crossings that do not fit).
# (r14, slices 0 to 3: records latest 618.0, 275.9, 563.5 and 523.4 ps,
# earliest 171.8, 53.0, 80.8 and 96.3 ps)
set record_latest {619 276 564 524}
set record_earliest {171 52 80 96}
# (r14: 415.3, 359.6, 452.5 and 365.7 ps after the pin, 124.1, 80.1, 118.4 and 77.8 ps)
set record_credit_latest {416 360 453 366}
set record_credit_earliest {124 80 118 77}
# (r14: 495.3, 245.0, 526.8 and 245.3 ps after the pin, 103.0, 4.6, 86.6 and 1.3 ps)
set commit_latest {496 246 527 246}
set commit_earliest {102 4 86 1}
# (r14: latest 275.7, 138.3, 345.3 and 141.2 ps, earliest 128.2, 60.7, 153.8 and 62.5 ps)
set commit_credit_latest {276 139 346 142}
set commit_credit_earliest {128 60 153 62}
foreach slice {0 1 2 3} {
  set record_inputs [get_ports "rec${slice}_slice_valid rec${slice}_slice_data*"]
  set_input_delay {*}$outside -max [lindex $record_latest $slice] $record_inputs
  set_input_delay {*}$outside -min [lindex $record_earliest $slice] $record_inputs
  set record_credit [get_ports rec${slice}_slice_credit]
  set_output_delay {*}$outside -max [lindex $record_credit_latest $slice] $record_credit
  set_output_delay {*}$outside -min [lindex $record_credit_earliest $slice] $record_credit

  set commit_outputs [get_ports "cmt${slice}_slice_valid cmt${slice}_slice_data*"]
  set_output_delay {*}$outside -max [lindex $commit_latest $slice] $commit_outputs
  set_output_delay {*}$outside -min [lindex $commit_earliest $slice] $commit_outputs
  set commit_credit [get_ports cmt${slice}_slice_credit]
  set_input_delay {*}$outside -max [lindex $commit_credit_latest $slice] $commit_credit
  set_input_delay {*}$outside -min [lindex $commit_credit_earliest $slice] $commit_credit
}

# shader record and commit ports through the top's port buffers, east edge
# (r14: inputs latest 467.0 ps, earliest 1.2 ps; outputs 588.9 ps after the
# pin, -30.0 ps)
set shader_inputs [get_ports {rec?_credit cmt?_valid cmt?_data*}]
set shader_outputs [get_ports {rec?_valid rec?_data* cmt?_ready}]
set_input_delay {*}$outside -max 468 $shader_inputs
set_input_delay {*}$outside -min 1 $shader_inputs
set_output_delay {*}$outside -max 589 $shader_outputs
set_output_delay {*}$outside -min -31 $shader_outputs

# configuration to the slices and the top's steering, status from the slices
# (r14: inputs latest 519.6 ps, earliest 85.5 ps; outputs 560.4 ps after the
# pin, 44.9 ps)
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 520 $config_inputs
set_input_delay {*}$outside -min 85 $config_inputs
set_output_delay {*}$outside -max 561 $config_outputs
set_output_delay {*}$outside -min 44 $config_outputs

# reset from the top's reset register at the die centre
# (r14: latest 560.1 ps, earliest 300.8 ps)
set_input_delay {*}$outside -max 561 [get_ports rst_n]
set_input_delay {*}$outside -min 300 [get_ports rst_n]

# scan from the top. scan_en is held at 0 above, so these have no path in this
# mode and keep the budgets of the plan.
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min -8 $test_inputs
set_output_delay {*}$outside -max 493 [get_ports scan_out*]
set_output_delay {*}$outside -min -8 [get_ports scan_out*]
