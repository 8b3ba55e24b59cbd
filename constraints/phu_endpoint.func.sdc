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

# records from the slices, west edge, into the record queues' landing registers
set record_inputs [get_ports {rec*_slice_valid rec*_slice_data*}]
set_input_delay {*}$outside -max 537 $record_inputs
set_input_delay {*}$outside -min -8 $record_inputs
set_output_delay {*}$outside -max 550 [get_ports rec*_slice_credit]
set_output_delay {*}$outside -min -8 [get_ports rec*_slice_credit]

# commits to the slices, west edge
set commit_outputs [get_ports {cmt*_slice_valid cmt*_slice_data*}]
set_output_delay {*}$outside -max 553 $commit_outputs
set_output_delay {*}$outside -min -8 $commit_outputs
set_input_delay {*}$outside -max 530 [get_ports cmt*_slice_credit]
set_input_delay {*}$outside -min -8 [get_ports cmt*_slice_credit]

# shader record and commit ports through the top, east edge
set shader_inputs [get_ports {rec?_credit cmt?_valid cmt?_data*}]
set shader_outputs [get_ports {rec?_valid rec?_data* cmt?_ready}]
set_input_delay {*}$outside -max 430 $shader_inputs
set_input_delay {*}$outside -min -8 $shader_inputs
set_output_delay {*}$outside -max 430 $shader_outputs
set_output_delay {*}$outside -min -8 $shader_outputs

# configuration to the slices and the top's steering, status from the slices
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 530 $config_inputs
set_input_delay {*}$outside -min -8 $config_inputs
set_output_delay {*}$outside -max 583 $config_outputs
set_output_delay {*}$outside -min -8 $config_outputs

# reset from the top's reset register at the die centre
set_input_delay {*}$outside -max 658 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]

# scan from the top
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min -8 $test_inputs
set_output_delay {*}$outside -max 493 [get_ports scan_out*]
set_output_delay {*}$outside -min -8 [get_ports scan_out*]
