foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# behind the tree the port budgets count from the registers' mean clock arrival
set built [expr {[info exists ::env(SPEF_FILE)] || [info exists ::env(TREE_BUILT)]}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$built} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIB_FILE)
puts "timing view $::env(LIBRARY_NAME): [file tail $::env(LIB_FILE)]"
