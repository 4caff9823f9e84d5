# m6 and m7 carry no cell pins at the top, and their via stacks are already
# blockages, so they keep more of their tracks than the platform's flat share
foreach layer {M6 M7} {
  set_global_routing_layer_adjustment $layer $::env(HUB_UPPER_ADJUSTMENT)
}

# the repair after global routing takes the same settings as the one after
# the tree
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
