foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# sram read data through the tag compare into the lookup result
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set tag_srams {}
foreach sram $srams {
  if {[string match u_ingress_filter/* [get_full_name $sram]]} {
    lappend tag_srams $sram
  }
}
set from [get_pins -of_objects $tag_srams -filter "direction == output"]
set to {}
foreach pattern $::env(ECO_REGISTERS) {
  foreach cell [get_cells -hierarchical $pattern*] {
    lappend to [get_pins [get_full_name $cell]/D]
  }
}

puts "tag compare of [file tail $::env(ODB_FILE)] under [file tail $::env(SDC_FILE)], $::env(CORNER) corner"
if {$::env(CORNER) eq "slow"} {
  report_checks -path_delay max -from $from -to $to -group_path_count 14 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -from $from -to $to -digits 1 -fields {slew cap fanout}
} else {
  report_checks -path_delay min -from $from -to $to -group_path_count 14 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -from $from -to $to -digits 1 -fields {slew cap fanout}
  report_checks -path_delay min -to $to -group_path_count 14 -endpoint_path_count 1 -format end -digits 1
}
