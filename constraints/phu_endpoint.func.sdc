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

# Every budget is what the outside asked of the port flat in run r17: inputs
# their latest arrival at SS and earliest at SS or FF, outputs the time that
# the outside needs after the pin and the earliest time at which it lets the
# pin change. Each then moves 5 ps against the endpoint, so that the next
# layout of the top or the slices can move these figures a little without
# leaving the budgets (partition budget document, section Measured budgets).
# The slice links have one budget for each slice, since slices 0 and 2 lie a
# slice further away than slices 1 and 3.

# records from and commits to each slice, west edge. The records land in the
# record queues' landing registers.
# (r17, slices 0 to 3: records latest 519.0, 197.8, 482.3 and 513.8 ps,
# earliest 150.8, 48.9, 69.5 and 76.6 ps)
set record_latest {525 203 488 519}
set record_earliest {145 43 64 71}
# (r17: 341.1, 359.3, 342.8 and 306.2 ps after the pin, 72.9, 55.9, 69.9 and 33.9 ps)
set record_credit_latest {347 365 348 312}
set record_credit_earliest {67 50 64 28}
# (r17: 457.8, 245.8, 450.5 and 239.4 ps after the pin, 59.3, -13.0, 49.1 and -12.0 ps)
set commit_latest {463 251 456 245}
set commit_earliest {54 -19 44 -18}
# (r17: latest 313.0, 164.4, 337.5 and 164.9 ps, earliest 139.8, 77.4, 158.8 and 77.6 ps)
set commit_credit_latest {319 170 343 170}
set commit_credit_earliest {134 72 153 72}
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
# (r17: inputs latest 430.4 ps, earliest 8.9 ps; outputs 600.5 ps after the
# pin, -20.4 ps)
set shader_inputs [get_ports {rec?_credit cmt?_valid cmt?_data*}]
set shader_outputs [get_ports {rec?_valid rec?_data* cmt?_ready}]
set_input_delay {*}$outside -max 436 $shader_inputs
set_input_delay {*}$outside -min 3 $shader_inputs
set_output_delay {*}$outside -max 606 $shader_outputs
set_output_delay {*}$outside -min -26 $shader_outputs

# configuration to the slices and the top's steering, status from the slices
# (r17: inputs latest 453.9 ps, earliest 82.5 ps; outputs 488.2 ps after the
# pin, 26.3 ps)
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 459 $config_inputs
set_input_delay {*}$outside -min 77 $config_inputs
set_output_delay {*}$outside -max 494 $config_outputs
set_output_delay {*}$outside -min 21 $config_outputs

# reset from the top's reset register at the die centre
# (r17: latest 418.0 ps, earliest 254.4 ps)
set_input_delay {*}$outside -max 424 [get_ports rst_n]
set_input_delay {*}$outside -min 249 [get_ports rst_n]

# scan from the top. scan_en is held at 0 above, so these have no path in this
# mode and keep the budgets of the plan.
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min -8 $test_inputs
set_output_delay {*}$outside -max 493 [get_ports scan_out*]
set_output_delay {*}$outside -min -8 [get_ports scan_out*]
