foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
if {![link_design $::env(PARTITION_DESIGN)]} {
  puts "FAIL: link of $::env(PARTITION_DESIGN)"
  exit 1
}

# the partition's own constraints, before its clock tree, written back one
# port a line
with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
set problems [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
foreach problem $problems {
  puts "FAIL: constraints: $problem"
}
if {[llength $problems]} {
  exit 1
}
write_sdc -digits 3 $::env(BUDGET_FILE)
puts "port budgets of $::env(PARTITION_DESIGN) from $::env(SDC_FILE) written to $::env(BUDGET_FILE)"
