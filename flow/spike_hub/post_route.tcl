# the last setup misses are repaired on the routed database with extracted
# parasitics, where the flow's tool can (ROUTED_REPAIR_TCL); then violations
# left by the router, and nets at the partitions' pins that it led round a
# detour, are routed again while the via keep-out still stands, and the
# keep-out then goes
source [file join [file dirname [info script]] hold_cells.tcl]
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
}

# leakage: SLVT cells with slack to spare go back to RVT or LVT, timed on
# the routed wires at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_2_vt_recovery.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source [file join [file dirname [info script]] .. vt_recovery.tcl]

source [file join [file dirname [info script]] .. reroute_violations.tcl]
source [file join [file dirname [info script]] .. core_slice via_keepout_remove.tcl]
