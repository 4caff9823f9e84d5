# share of SLVT cells among the logic cells of a placed or routed level
set limit_pct 35.0

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set logic 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}

if {$logic == 0} {
  puts "FAIL: no logic cells in $::env(DEF_FILE)"
  exit 1
}
set share [expr {100.0 * $fast / $logic}]
set text [format "%d of %d logic cells are SLVT (%.1f%%, at most %.0f%%)" $fast $logic $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL: $text"
  exit 1
}
puts "pass: $text"
