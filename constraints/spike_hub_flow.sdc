set spike_period 1176
set fabric_period 2500
source constraints/spike_hub_common.sdc

source /opt/signoff/sdc.tcl
set spike_side [at_mean_arrival spike_clk]
set fabric_side [at_mean_arrival fabric_clk]
source constraints/spike_hub_ports.sdc
