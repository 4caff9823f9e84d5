name,figure,value
core_slice,bench_egress_rate,1
core_slice,bench_filter_rate,1
core_slice,cell_area_um2,1389.46
core_slice,core_area_um2,8182.35
core_slice,die_area_um2,8210.11
core_slice,excepted_endpoints,0
core_slice,exceptions,2
core_slice,hold_slack_ns,0.010772
core_slice,period_ns,1.176
core_slice,power_mw,23.9476
core_slice,setup_slack_ns,0.238612
core_slice,synth_cells,5414
core_slice,timed_endpoints,10298
core_slice,wire_length_um,69377.1
core_slice-b0,bench_egress_rate,1
core_slice-b0,bench_filter_rate,1
core_slice-b0,cell_area_um2,1394.13
core_slice-b0,core_area_um2,8182.35
core_slice-b0,die_area_um2,8210.11
core_slice-b0,eco_cells,96
core_slice-b0,excepted_endpoints,0
core_slice-b0,exceptions,2
core_slice-b0,hold_slack_ns,0.010731
core_slice-b0,period_ns,1.176
core_slice-b0,power_mw,23.9597
core_slice-b0,setup_slack_ns,0.083674
core_slice-b0,synth_cells,5443
core_slice-b0,timed_endpoints,10298
core_slice-b0,wire_length_um,69900.1
spike_hub,bench_mesh_latency,4
spike_hub,bench_mesh_rate,1
spike_hub,cell_area_um2,5222.48
spike_hub,core_area_um2,92475
spike_hub,die_area_um2,92541.1
spike_hub,excepted_endpoints,340
spike_hub,exceptions,8
spike_hub,hold_slack_ns,0.012942
spike_hub,max_delays_ns,1.176
spike_hub,period_ns,1.176
spike_hub,power_mw,198.543
spike_hub,setup_slack_ns,0.080365
spike_hub,synth_cells,15563
spike_hub,timed_endpoints,31678
spike_hub,wire_length_um,401219
spike_hub-b0,bench_mesh_latency,4
spike_hub-b0,bench_mesh_rate,1
spike_hub-b0,cell_area_um2,5222.48
spike_hub-b0,core_area_um2,92475
spike_hub-b0,die_area_um2,92541.1
spike_hub-b0,excepted_endpoints,340
spike_hub-b0,exceptions,8
spike_hub-b0,hold_slack_ns,0.012942
spike_hub-b0,max_delays_ns,1.176
spike_hub-b0,period_ns,1.176
spike_hub-b0,power_mw,198.643
spike_hub-b0,setup_slack_ns,0.080365
spike_hub-b0,synth_cells,15563
spike_hub-b0,timed_endpoints,31678
spike_hub-b0,wire_length_um,401219
