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
# run r16c. The earliest delays are those of mode func, since the same paths
# hold in this mode, and the scan ports' are measured in this mode
# (partition budget document, section Measured budgets).
# The outputs' earliest delays are r16c's figures plus 24 ps, as in mode func,
# and so are the scan outputs' (section Outputs and the reference's own
# variation).

# records from and commits to each slice, west edge, as in mode func
set record_earliest {155 57 75 83}
set record_credit_earliest {134 93 126 95}
set commit_earliest {77 23 98 19}
set commit_credit_earliest {136 69 151 65}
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
set_input_delay {*}$outside -min 4 $shader_inputs
set_output_delay {*}$outside -max 2250 $shader_outputs
set_output_delay {*}$outside -min -11 $shader_outputs

# configuration to the slices and the top's steering, status from the slices
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 2250 $config_inputs
set_input_delay {*}$outside -min 78 $config_inputs
set_output_delay {*}$outside -max 2250 $config_outputs
set_output_delay {*}$outside -min 55 $config_outputs

# reset from the top's reset register
set_input_delay {*}$outside -max 2250 [get_ports rst_n]
set_input_delay {*}$outside -min 283 [get_ports rst_n]

# scan from and to the top. The top's scan_in reaches the endpoint after its
# 45% (r16c: latest 2354.5 ps, earliest 46.9 ps; scan_out 2148.1 ps after the
# pin, -8.9 ps). r16c's scan_en, 3411.2 ps at the latest, came through the
# top's chain of buffers and inverters, which the scan enable tree replaces;
# scan_en's budget is measured on the tree instead, and keeps 45% where the
# tree asked less (r19: latest 2129.9 ps, earliest 49.3 ps).
set_input_delay {*}$outside -max 2250 [get_ports scan_en]
set_input_delay {*}$outside -min 49 [get_ports scan_en]
set_input_delay {*}$outside -max 2355 [get_ports scan_in*]
set_input_delay {*}$outside -min 46 [get_ports scan_in*]
set_output_delay {*}$outside -max 2250 [get_ports scan_out*]
set_output_delay {*}$outside -min 15 [get_ports scan_out*]
