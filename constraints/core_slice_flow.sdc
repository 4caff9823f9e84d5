set spike_period 1176
source constraints/core_slice_common.sdc
source constraints/core_slice_drivers.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival spike_clk]
source constraints/core_slice_ports.sdc
