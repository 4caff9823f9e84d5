foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

puts "timing of [file tail $::env(ODB_FILE)] under [file tail $::env(SDC_FILE)], slow corner, placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout
