# Times one register end of the routed top with the flow's timer on a given
# extraction: the parasitics are read before the constraints and again after
# them, as the flow's reports and sign-off read them, and the path is printed
# with its clock paths in full. Inputs: LIB_FILES, ODB_FILE, SPEF_FILE,
# SDC_FILE, ENDPOINT (a data pin). flow/correlate.py reads the output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set pins [get_pins -quiet $::env(ENDPOINT)]
if {[llength $pins] != 1} {
  puts "FAIL: end $::env(ENDPOINT) not found"
  exit 1
}
puts "correlated end: $::env(ENDPOINT)"
report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap fanout} -digits 4
report_checks -path_delay min -to $pins -format full_clock_expanded -fields {slew cap fanout} -digits 4
report_worst_slack -max -digits 1
