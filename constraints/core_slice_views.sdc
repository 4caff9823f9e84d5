set spike_period 1176
source constraints/core_slice_common.sdc

# no driving cells here: the timing model would count the clock port's driver
# into every arc, and the top times the partition with its own drivers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival spike_clk]
source constraints/core_slice_ports.sdc
