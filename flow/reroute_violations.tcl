# nets that detailed routing left in a violation are routed again, with every
# other wire kept: their wires are taken away inside an incremental global
# route, which gives them new guides, and the router runs once more. At most
# HUB_REROUTE_ROUNDS rounds; the report of the last one is the stage's.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(HUB_REROUTE_ROUNDS)] ? $::env(HUB_REROUTE_ROUNDS) : 2}]

proc violating_nets {report} {
  set nets {}
  if {![file readable $report]} {
    error "reroute: no router report $report"
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set nets $name 1
      }
    }
  }
  close $file
  return [dict keys $nets]
}

for {set round 1} {$round <= $rounds} {incr round} {
  set names [violating_nets $report]
  if {![llength $names]} {
    puts "reroute: no net in a violation"
    break
  }
  puts "reroute: round $round, [llength $names] nets in violations: [lrange $names 0 9]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: no net $name"
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
set left [llength [violating_nets $report]]
puts "reroute: $left nets left in violations"
