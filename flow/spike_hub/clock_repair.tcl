# shift paths kept inside the tree's leaves before hold repair
source [file join [file dirname [info script]] .. scan_restitch.tcl]

# port budgets count from the registers' mean clock arrival once the tree stands
set ::clock_tree_built 1
source $::env(HUB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en by its own tree, which the repairs leave alone
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# repair settings beyond OpenROAD's, where the flow's tool takes them
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper

# the tree's buffers kept apart, since those that it gathers near its root
# drew the worst static drop of the top on their rails
set_placement_padding -instances [get_cells clkbuf_*] -left $::env(HUB_CLOCK_PADDING) -right $::env(HUB_CLOCK_PADDING)
detailed_placement
check_placement -verbose

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
