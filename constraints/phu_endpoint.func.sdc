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

# Every budget is what the outside asked of the port flat in run r16c: inputs
# their latest arrival at SS and earliest at SS or FF, outputs the time that
# the outside needs after the pin and the earliest time at which it lets the
# pin change (partition budget document, section Measured budgets). The slice
# links have one budget for each slice, since slices 0 and 2 lie a slice
# further away than slices 1 and 3.
# The outputs' figures in brackets count from the reference's clock late at
# SS and early at FF, as measured; the partition's own timer captures an
# output at the reference's early clock for setup and its late clock for
# hold, apart from the launching register below the tree's root buffer.
# Each output budget therefore counts from the reference with its path
# below the root at that other extreme, which is r16c's late less early
# arrival of the reference less that of the root (at least 37 ps at SS and
# 24 ps at FF): -max is r16c's figure less 37 ps and -min r16c's figure
# plus 24 ps (section Outputs and the reference's own variation).

# records from and commits to each slice, west edge. The records land in the
# record queues' landing registers. Slice 0's crossing meets flat by 7.9 ps but
# does not fit as budgets (partition budget document, section Crossings that do
# not fit).
# (r16c, slices 0 to 3: records latest 456.7, 186.1, 414.6 and 396.7 ps,
# earliest 156.0, 58.0, 75.4 and 83.9 ps)
set record_latest {457 187 415 397}
set record_earliest {155 57 75 83}
# (r16c: 410.8, 375.3, 415.5 and 372.7 ps after the pin, 110.1, 69.8, 102.1 and 71.4 ps)
set record_credit_latest {374 339 379 336}
set record_credit_earliest {134 93 126 95}
# (r16c: 446.9, 247.6, 468.6 and 248.0 ps after the pin, 53.8, -0.7, 74.1 and -4.1 ps)
set commit_latest {410 211 432 212}
set commit_earliest {77 23 98 19}
# (r16c: latest 301.3, 139.4, 324.1 and 133.2 ps, earliest 136.3, 69.8, 151.7 and 65.9 ps)
set commit_credit_latest {302 140 325 134}
set commit_credit_earliest {136 69 151 65}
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
# (r16c: inputs latest 445.9 ps, earliest 4.5 ps; outputs 571.1 ps after the
# pin, -34.3 ps)
set shader_inputs [get_ports {rec?_credit cmt?_valid cmt?_data*}]
set shader_outputs [get_ports {rec?_valid rec?_data* cmt?_ready}]
set_input_delay {*}$outside -max 446 $shader_inputs
set_input_delay {*}$outside -min 4 $shader_inputs
set_output_delay {*}$outside -max 535 $shader_outputs
set_output_delay {*}$outside -min -11 $shader_outputs

# configuration to the slices and the top's steering, status from the slices
# (r16c: inputs latest 381.2 ps, earliest 78.6 ps; outputs 459.7 ps after the
# pin, 32.0 ps)
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 382 $config_inputs
set_input_delay {*}$outside -min 78 $config_inputs
set_output_delay {*}$outside -max 423 $config_outputs
set_output_delay {*}$outside -min 55 $config_outputs

# reset from the top's reset register at the die centre
# (r16c: latest 493.7 ps, earliest 283.2 ps)
set_input_delay {*}$outside -max 494 [get_ports rst_n]
set_input_delay {*}$outside -min 283 [get_ports rst_n]

# scan from the top. scan_en is held at 0 above, so these have no path in this
# mode and keep the budgets of the plan.
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min -8 $test_inputs
set_output_delay {*}$outside -max 493 [get_ports scan_out*]
set_output_delay {*}$outside -min -8 [get_ports scan_out*]
