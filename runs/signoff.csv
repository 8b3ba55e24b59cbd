name,figure,value
eyre_phu,bench_commit_to_resume_cycles,12
eyre_phu,bench_handoffs_per_cycle,2
eyre_phu,bench_suspend_to_record_cycles,6
eyre_phu,cell_area_um2,11821.4
eyre_phu,core_area_um2,221072
eyre_phu,die_area_um2,230070
eyre_phu,excepted_endpoints,0
eyre_phu,exceptions,1
eyre_phu,hold_slack_ns,-0.019468
eyre_phu,period_ns,0.714
eyre_phu,power_mw,468.151
eyre_phu,setup_slack_ns,-0.019174
eyre_phu,synth_cells,36360
eyre_phu,timed_endpoints,118211
eyre_phu,wire_length_um,1.82315e+06
phu_endpoint,bench_commit_to_resume_cycles,12
phu_endpoint,bench_handoffs_per_cycle,2
phu_endpoint,bench_suspend_to_record_cycles,6
phu_endpoint,cell_area_um2,6133.82
phu_endpoint,core_area_um2,8375.69
phu_endpoint,die_area_um2,8375.69
phu_endpoint,excepted_endpoints,0
phu_endpoint,exceptions,1
phu_endpoint,hold_slack_ns,-0.079159
phu_endpoint,period_ns,0.714
phu_endpoint,power_mw,17.8986
phu_endpoint,setup_slack_ns,-0.032435
phu_endpoint,synth_cells,21056
phu_endpoint,timed_endpoints,63295
phu_endpoint,wire_length_um,187528
phu_slice,bench_commit_to_resume_cycles,12
phu_slice,bench_handoffs_per_cycle,2
phu_slice,bench_suspend_to_record_cycles,6
phu_slice,cell_area_um2,16564.1
phu_slice,core_area_um2,44906.4
phu_slice,die_area_um2,44906.4
phu_slice,excepted_endpoints,0
phu_slice,exceptions,1
phu_slice,hold_slack_ns,-0.069962
phu_slice,period_ns,0.714
phu_slice,power_mw,99.9988
phu_slice,setup_slack_ns,-0.156695
phu_slice,synth_cells,59722
phu_slice,timed_endpoints,159189
phu_slice,wire_length_um,1.292e+06
