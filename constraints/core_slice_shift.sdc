set spike_period 10000
source constraints/core_slice_common.sdc
source constraints/core_slice_drivers.sdc

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival spike_clk]

# every port has 30% of the shift period, as at the top's ports; the scan
# inputs also carry the top's wire from its scan ports
set shift_budget [expr {0.3 * $spike_period}]
set scan_wire 200
set_input_delay {*}$outside -max $shift_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$shift_budget + $scan_wire}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
