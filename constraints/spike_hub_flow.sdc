set spike_period 1176
set fabric_period 2500
source constraints/spike_hub_common.sdc

source /opt/signoff/sdc.tcl
set spike_side [at_mean_arrival spike_clk]
set fabric_side [at_mean_arrival fabric_clk]
source constraints/spike_hub_ports.sdc

# scan_en is free here, so that the shift paths into the scan inputs get
# their hold repair, but both modes of sign-off hold it constant (0 in func,
# 1 in shift) and it changes only between shift and capture, at the shift
# clock (Specification, section Clocks and resets). Timed at the functional period, its
# tree into every scan flop and clock gate missed by up to 87 ps in the flow
# and stopped the repair at every stage before the mesh outputs were
# reached. Its paths are bounded by the shift period; hold stays as it is.
set shift_period 10000
set_max_delay $shift_period -from [get_ports scan_en]
