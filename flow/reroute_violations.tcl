# nets that detailed routing left in a violation are routed again, with every
# other wire kept: their wires are taken away inside an incremental global
# route, which gives them new guides, and the router runs once more. At most
# HUB_REROUTE_ROUNDS rounds; the report of the last one is the stage's.
# Nets at a partition's pins whose wire runs far beyond the box of their
# pins are routed again too: the router once took a 1 um net from a
# partition output to its pin buffer round a 75 um detour while it cleared
# violations nearby, which put 18 fF on a pin signed off with 10 fF.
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

# a partition pin's net is detoured when its wire is longer than twice the
# half perimeter of its pins plus 10 um
proc detoured_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set name [$net getName]
      if {[dict exists $nets $name]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set boxes {}
      foreach term [$net getITerms] {
        lappend boxes [$term getBBox]
      }
      foreach term [$net getBTerms] {
        lappend boxes [$term getBBox]
      }
      set xs {}
      set ys {}
      foreach box $boxes {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set length [$wire getLength]
      if {$length > 2 * $span + 10 * $dbu} {
        dict set nets $name [format "%.1f um for %.1f um of pins" [expr {double($length) / $dbu}] \
          [expr {double($span) / $dbu}]]
      }
    }
  }
  return $nets
}

for {set round 1} {$round <= $rounds} {incr round} {
  set names [violating_nets $report]
  set detours [detoured_nets $block]
  dict for {name text} $detours {
    puts "reroute: $name detoured, $text"
  }
  if {![llength $names] && ![dict size $detours]} {
    puts "reroute: no net in a violation, none detoured"
    break
  }
  puts "reroute: round $round, [llength $names] nets in violations: [lrange $names 0 9], [dict size $detours] detoured"
  set names [lsort -unique [concat $names [dict keys $detours]]]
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
set detours [detoured_nets $block]
dict for {name text} $detours {
  puts "reroute: $name still detoured, $text"
}
puts "reroute: $left nets left in violations, [dict size $detours] detoured"
