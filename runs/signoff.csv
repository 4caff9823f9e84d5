name,figure,value
core_slice,bench_egress_rate,1
core_slice,bench_filter_rate,1
core_slice,cell_area_um2,1434.72
core_slice,core_area_um2,8182.35
core_slice,die_area_um2,8210.11
core_slice,excepted_endpoints,0
core_slice,exceptions,2
core_slice,hold_slack_ns,0.014314
core_slice,period_ns,1.176
core_slice,power_mw,24.1076
core_slice,setup_slack_ns,0.184941
core_slice,synth_cells,5415
core_slice,timed_endpoints,10298
core_slice,wire_length_um,70907.6
core_slice-b0,bench_egress_rate,1
core_slice-b0,bench_filter_rate,1
core_slice-b0,cell_area_um2,1439.99
core_slice-b0,core_area_um2,8182.35
core_slice-b0,die_area_um2,8210.11
core_slice-b0,eco_cells,100
core_slice-b0,excepted_endpoints,0
core_slice-b0,exceptions,2
core_slice-b0,hold_slack_ns,0.014315
core_slice-b0,period_ns,1.176
core_slice-b0,power_mw,24.1163
core_slice-b0,setup_slack_ns,0.085246
core_slice-b0,synth_cells,5439
core_slice-b0,timed_endpoints,10298
core_slice-b0,wire_length_um,71722.7
core_slice-b1,bench_egress_rate,1
core_slice-b1,bench_filter_rate,1
core_slice-b1,cell_area_um2,1439.99
core_slice-b1,core_area_um2,8182.35
core_slice-b1,die_area_um2,8210.11
core_slice-b1,eco_cells,0
core_slice-b1,excepted_endpoints,0
core_slice-b1,exceptions,2
core_slice-b1,hold_slack_ns,0.011661
core_slice-b1,period_ns,1.176
core_slice-b1,power_mw,24.1181
core_slice-b1,setup_slack_ns,0.081393
core_slice-b1,synth_cells,5473
core_slice-b1,timed_endpoints,10302
core_slice-b1,wire_length_um,71930.1
spike_hub,bench_mesh_latency,4
spike_hub,bench_mesh_rate,1
spike_hub,cell_area_um2,4912.22
spike_hub,core_area_um2,92475
spike_hub,die_area_um2,92541.1
spike_hub,excepted_endpoints,340
spike_hub,exceptions,8
spike_hub,hold_slack_ns,0.014607
spike_hub,max_delays_ns,1.176
spike_hub,period_ns,1.176
spike_hub,power_mw,200.697
spike_hub,setup_slack_ns,0.034225
spike_hub,synth_cells,15874
spike_hub,timed_endpoints,31678
spike_hub,wire_length_um,570530
spike_hub-b0,bench_mesh_latency,4
spike_hub-b0,bench_mesh_rate,1
spike_hub-b0,cell_area_um2,4912.22
spike_hub-b0,core_area_um2,92475
spike_hub-b0,die_area_um2,92541.1
spike_hub-b0,excepted_endpoints,340
spike_hub-b0,exceptions,8
spike_hub-b0,hold_slack_ns,0.014607
spike_hub-b0,max_delays_ns,1.176
spike_hub-b0,period_ns,1.176
spike_hub-b0,power_mw,200.772
spike_hub-b0,setup_slack_ns,0.034225
spike_hub-b0,synth_cells,15874
spike_hub-b0,timed_endpoints,31678
spike_hub-b0,wire_length_um,570530
spike_hub-b1,bench_mesh_latency,4
spike_hub-b1,bench_mesh_rate,1
spike_hub-b1,cell_area_um2,4912.22
spike_hub-b1,core_area_um2,92475
spike_hub-b1,die_area_um2,92541.1
spike_hub-b1,excepted_endpoints,340
spike_hub-b1,exceptions,8
spike_hub-b1,hold_slack_ns,0.014607
spike_hub-b1,max_delays_ns,1.176
spike_hub-b1,period_ns,1.176
spike_hub-b1,power_mw,200.787
spike_hub-b1,setup_slack_ns,0.034225
spike_hub-b1,synth_cells,15874
spike_hub-b1,timed_endpoints,31678
spike_hub-b1,wire_length_um,570530
