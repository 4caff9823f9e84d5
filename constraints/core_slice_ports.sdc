# core ports: the top's 470 ps plus its buffers and wire, as measured on the
# top with a margin, each way (Partition port budgets, Budgets from the top
# and Output budgets from the top)
set core_wire 180
set core_budget [expr {470 + $core_wire}]
set core_out_wire 210
set core_out_budget [expr {470 + $core_out_wire}]
set_input_delay {*}$outside -max $core_budget [get_ports {core_spike_valid core_spike_neuron* core_spike_timestep* core_axon_ready}]
set_input_delay {*}$outside -min 0 [get_ports {core_spike_valid core_spike_neuron* core_spike_timestep* core_axon_ready}]
set_output_delay {*}$outside -max $core_out_budget [get_ports {core_spike_ready core_axon_valid core_axon_index*}]
set_output_delay {*}$outside -min [expr {-$core_out_hold}] [get_ports {core_spike_ready core_axon_valid core_axon_index*}]

# up and down trees, registered on both sides; the top's side of the tree and
# table outputs ends at its queues' clock gates (Output budgets from the top)
set tree_budget 400
set tree_out_budget 620
set_input_delay {*}$outside -max $tree_budget [get_ports {down_valid down_flit* up_credit}]
set_input_delay {*}$outside -min 0 [get_ports {down_valid down_flit* up_credit}]
set_output_delay {*}$outside -max $tree_out_budget [get_ports {up_valid up_flit* down_credit}]
set_output_delay {*}$outside -min [expr {-$tree_out_hold}] [get_ports {up_valid up_flit* down_credit}]

# table access, registered on both sides
set_input_delay {*}$outside -max $tree_budget [get_ports {cfg_valid cfg_write cfg_table cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_table cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $tree_out_budget [get_ports {cfg_done cfg_rdata*}]
set_output_delay {*}$outside -min [expr {-$tree_out_hold}] [get_ports {cfg_done cfg_rdata*}]

# static inputs and the synchronized reset
set static_budget 440
set_input_delay {*}$outside -max $static_budget [get_ports {slice_id* cluster_id*}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id* cluster_id*}]
set_input_delay {*}$outside -max 440 [get_ports spike_rst_n]
set_input_delay {*}$outside -min 0 [get_ports spike_rst_n]

# scan: the top's own 30% at its scan ports, and for the scan inputs the
# top's port buffer and its wire along the central channel on top of it
set scan_budget [expr {0.3 * $spike_period}]
set scan_wire 300
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -max [expr {$scan_budget + $scan_wire}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {-$scan_out_hold}] [get_ports scan_out*]
