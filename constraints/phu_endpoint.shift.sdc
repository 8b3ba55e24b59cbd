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

# tester through the top, 45% of the period on every port
set inputs [get_ports -filter "direction == input" {rec* cmt* cfg_* rst_n scan_en scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2250 $inputs
set_input_delay {*}$outside -min -8 $inputs
set_output_delay {*}$outside -max 2250 $outputs
set_output_delay {*}$outside -min -8 $outputs

# The reset leaves the top's reset register in this mode too, so it
# changes no earlier than in mode func
set_input_delay {*}$outside -min 30 [get_ports rst_n]
