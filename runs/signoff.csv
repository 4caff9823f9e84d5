name,figure,value
core_slice,bench_egress_rate,1
core_slice,bench_filter_rate,1
core_slice,cell_area_um2,1388.15
core_slice,core_area_um2,8182.35
core_slice,die_area_um2,8210.11
core_slice,excepted_endpoints,0
core_slice,exceptions,2
core_slice,hold_slack_ns,0.011994
core_slice,period_ns,1.176
core_slice,power_mw,23.9459
core_slice,setup_slack_ns,0.259649
core_slice,synth_cells,5414
core_slice,timed_endpoints,10298
core_slice,wire_length_um,69413.9
