set spike_period 1176
source constraints/core_slice_common.sdc
source constraints/core_slice_drivers.sdc

# functional mode: the scan multiplexers and clock gate test inputs are off
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival spike_clk]
source constraints/core_slice_ports.sdc
