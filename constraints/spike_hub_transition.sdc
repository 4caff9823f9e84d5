# The switch of scan_en between shift and capture, which both modes of
# sign-off hold constant (0 in func, 1 in shift). scan_en changes only then,
# on the shift clock (Specification, section Clocks and resets), so its paths
# into every scan flop and clock gate, at the top and in each partition, are
# bounded by the shift period, as in the flow's own constraints. Read by the
# project's flat timing (mode transition) at SS and FF.
source constraints/spike_hub_flow.sdc
