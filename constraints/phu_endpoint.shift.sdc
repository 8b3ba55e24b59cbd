# phu_endpoint in mode shift (ps, fF); budgets from the partition budget document

set period 5000
source [file join [file dirname [info script]] phu_clock.sdc]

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

# The tester drives the top's ports, so every port has 45% of the period
# (2250 ps) as its latest delay wherever the outside asked for less flat in
# run r17, with the margin of 5 ps. The earliest delays are those of mode
# func, since the same paths hold in this mode, and the scan ports' are
# measured in this mode with the same margin (partition budget document,
# section Measured budgets).

# records from and commits to each slice, west edge, as in mode func
set record_earliest {145 43 64 71}
set record_credit_earliest {67 50 64 28}
set commit_earliest {54 -19 44 -18}
set commit_credit_earliest {134 72 153 72}
foreach slice {0 1 2 3} {
  set record_inputs [get_ports "rec${slice}_slice_valid rec${slice}_slice_data*"]
  set_input_delay {*}$outside -max 2250 $record_inputs
  set_input_delay {*}$outside -min [lindex $record_earliest $slice] $record_inputs
  set record_credit [get_ports rec${slice}_slice_credit]
  set_output_delay {*}$outside -max 2250 $record_credit
  set_output_delay {*}$outside -min [lindex $record_credit_earliest $slice] $record_credit

  set commit_outputs [get_ports "cmt${slice}_slice_valid cmt${slice}_slice_data*"]
  set_output_delay {*}$outside -max 2250 $commit_outputs
  set_output_delay {*}$outside -min [lindex $commit_earliest $slice] $commit_outputs
  set commit_credit [get_ports cmt${slice}_slice_credit]
  set_input_delay {*}$outside -max 2250 $commit_credit
  set_input_delay {*}$outside -min [lindex $commit_credit_earliest $slice] $commit_credit
}

# shader record and commit ports through the top's port buffers, east edge
set shader_inputs [get_ports {rec?_credit cmt?_valid cmt?_data*}]
set shader_outputs [get_ports {rec?_valid rec?_data* cmt?_ready}]
set_input_delay {*}$outside -max 2250 $shader_inputs
set_input_delay {*}$outside -min 3 $shader_inputs
set_output_delay {*}$outside -max 2250 $shader_outputs
set_output_delay {*}$outside -min -26 $shader_outputs

# configuration to the slices and the top's steering, status from the slices
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 2250 $config_inputs
set_input_delay {*}$outside -min 77 $config_inputs
set_output_delay {*}$outside -max 2250 $config_outputs
set_output_delay {*}$outside -min 21 $config_outputs

# reset from the top's reset register
set_input_delay {*}$outside -max 2250 [get_ports rst_n]
set_input_delay {*}$outside -min 249 [get_ports rst_n]

# scan from and to the top, through the scan enable tree. scan_en and
# scan_out keep 2250 ps, since the outside asked less.
# (r17: scan_en latest 2125.2 ps, earliest 45.5 ps; scan_in latest 2374.3 ps,
# earliest 67.0 ps; scan_out 2165.0 ps after the pin, -13.0 ps)
set_input_delay {*}$outside -max 2250 [get_ports scan_en]
set_input_delay {*}$outside -min 40 [get_ports scan_en]
set_input_delay {*}$outside -max 2380 [get_ports scan_in*]
set_input_delay {*}$outside -min 61 [get_ports scan_in*]
set_output_delay {*}$outside -max 2250 [get_ports scan_out*]
set_output_delay {*}$outside -min -19 [get_ports scan_out*]
