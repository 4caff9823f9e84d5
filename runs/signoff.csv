name,figure,value
core_slice,bench_egress_rate,1
core_slice,bench_filter_rate,1
core_slice,cell_area_um2,1391.08
core_slice,core_area_um2,8182.35
core_slice,die_area_um2,8210.11
core_slice,excepted_endpoints,0
core_slice,exceptions,2
core_slice,hold_slack_ns,0.012915
core_slice,period_ns,1.176
core_slice,power_mw,23.9539
core_slice,setup_slack_ns,0.278402
core_slice,synth_cells,5414
core_slice,timed_endpoints,10298
core_slice,wire_length_um,64648.3
