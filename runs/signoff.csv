name,figure,value
eyre_phu,bench_commit_to_resume_cycles,13
eyre_phu,bench_handoffs_per_cycle,2
eyre_phu,bench_suspend_to_record_cycles,8
eyre_phu,cell_area_um2,12267.4
eyre_phu,core_area_um2,245297
eyre_phu,die_area_um2,245297
eyre_phu,excepted_endpoints,45
eyre_phu,exceptions,3
eyre_phu,hold_slack_ns,0.002145
eyre_phu,period_ns,0.714
eyre_phu,power_mw,536.778
eyre_phu,setup_slack_ns,0.014267
eyre_phu,synth_cells,36373
eyre_phu,timed_endpoints,118306
eyre_phu,wire_length_um,1.95273e+06
phu_endpoint,bench_commit_to_resume_cycles,13
phu_endpoint,bench_handoffs_per_cycle,2
phu_endpoint,bench_suspend_to_record_cycles,8
phu_endpoint,cell_area_um2,9380.76
phu_endpoint,core_area_um2,13539.1
phu_endpoint,die_area_um2,13539.1
phu_endpoint,excepted_endpoints,0
phu_endpoint,exceptions,1
phu_endpoint,hold_slack_ns,0.009326
phu_endpoint,period_ns,0.714
phu_endpoint,power_mw,32.9658
phu_endpoint,setup_slack_ns,0.000749
phu_endpoint,synth_cells,32827
phu_endpoint,timed_endpoints,98402
phu_endpoint,wire_length_um,334047
phu_slice,bench_commit_to_resume_cycles,13
phu_slice,bench_handoffs_per_cycle,2
phu_slice,bench_suspend_to_record_cycles,8
phu_slice,cell_area_um2,16696.8
phu_slice,core_area_um2,46340.6
phu_slice,die_area_um2,46340.6
phu_slice,excepted_endpoints,0
phu_slice,exceptions,1
phu_slice,hold_slack_ns,0.004955
phu_slice,period_ns,0.714
phu_slice,power_mw,110.618
phu_slice,setup_slack_ns,0.009269
phu_slice,synth_cells,59371
phu_slice,timed_endpoints,160230
phu_slice,wire_length_um,1.30182e+06
