set spike_period 10000
source constraints/core_slice_common.sdc
source constraints/core_slice_drivers.sdc

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival spike_clk]

# every port has 30% of the shift period, as at the top's ports; the ports
# that the top wires straight to its own ports, the core ports and the scan
# inputs, also carry the top's wire (Partition port budgets)
set shift_budget [expr {0.3 * $spike_period}]
set core_wire 180
set scan_wire 300
set_input_delay {*}$outside -max $shift_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$shift_budget + $scan_wire}] [get_ports scan_in*]
set_input_delay {*}$outside -max [expr {$shift_budget + $core_wire}] \
  [get_ports {core_spike_valid core_spike_neuron* core_spike_timestep* core_axon_ready}]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -max [expr {$shift_budget + $core_wire}] [get_ports {core_spike_ready core_axon_valid core_axon_index*}]
set_output_delay {*}$outside -min [expr {-$tree_out_hold}] [get_ports {up_valid up_flit* down_credit cfg_done cfg_rdata*}]
set_output_delay {*}$outside -min [expr {-$core_out_hold}] [get_ports {core_spike_ready core_axon_valid core_axon_index*}]
set_output_delay {*}$outside -min [expr {-$scan_out_hold}] [get_ports scan_out*]
