# m6 and m7 carry no cell pins at the top, and their via stacks are already
# blockages, so they keep more of their tracks than the platform's flat share
foreach layer {M6 M7} {
  set_global_routing_layer_adjustment $layer $::env(HUB_UPPER_ADJUSTMENT)
}

# slew margin of the repair of design limits after global routing
set ::env(SLEW_MARGIN) $::env(HUB_ROUTE_SLEW_MARGIN)

# the repair after global routing takes the same settings as the one after
# the tree
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
source [file join [file dirname [info script]] hold_cells.tcl]
