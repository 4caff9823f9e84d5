read_db $::env(ODB_FILE)

set options {}
if {[info exists ::env(EXTRACT_ARGS)]} {
  set options $::env(EXTRACT_ARGS)
}
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$options
write_spef $::env(SPEF_FILE)
