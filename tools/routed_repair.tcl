# Repair of the routed top on extracted parasitics, sourced by the flow's
# detailed-route hook through ROUTED_REPAIR_TCL: the last setup misses are
# mended on the routed database, which is routed and extracted again after
# each round, and a round that ends worse is taken back.
#
# The repair after global routing sees the mesh outputs through estimated
# wires; extracted, they read up to 14 ps worse, below its margin, and no
# later step repaired them. The hold margin is 0 here: the routed layout
# keeps the hold that the earlier repairs gave it, and only new misses are
# mended.
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 0 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args \
  -design_args [list -slew_margin $::env(HUB_ROUTE_SLEW_MARGIN)]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
