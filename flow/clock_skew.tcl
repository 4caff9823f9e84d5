set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set partitions $::env(PARTITION_INSTANCES)
set failures {}

proc give_up {reason} {
  global failures clocks corner
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  foreach clock $clocks {
    puts "clock skew $clock $corner: FAIL, $reason"
  }
  exit 1
}

# inputs
set inputs [concat $::env(LIB_FILES) [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) \
  $::env(TOP_LAYOUT) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC_FILE)]]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    lappend failures "input missing or empty: $file"
  }
}

# the partition must be the one the top was built on, as its floorplan recorded it
set built {}
if {[file readable $::env(PARTITION_RECORD)]} {
  set record [open $::env(PARTITION_RECORD)]
  foreach line [split [read $record] \n] {
    if {[llength $line] == 2} {
      dict set built [file tail [lindex $line 1]] $line
    }
  }
  close $record
} else {
  lappend failures "no record of the partition the top was built on: $::env(PARTITION_RECORD)"
}
foreach file $::env(PARTITION_FILES) {
  set name [file tail $file]
  if {![file readable $file]} {
    lappend failures "partition file missing: $file"
  } elseif {![dict exists $built $name]} {
    lappend failures "$name is not in the record of the partition the top was built on ($::env(PARTITION_RECORD))"
  } elseif {[set now [lindex [exec sha256sum $file] 0]] ne [lindex [dict get $built $name] 0]} {
    lappend failures "$file is not the partition the top was built on: sha256 $now, the top's floorplan read\
      [lindex [dict get $built $name] 1] with sha256 [lindex [dict get $built $name] 0]"
  }
}
if {[llength $failures]} {
  give_up "[llength $failures] inputs missing or not paired"
}
puts "clock arrival in $::env(TOP_DESIGN), functional mode, $corner corner"
foreach file [lrange $inputs [llength $::env(LIB_FILES)] end] {
  puts "  read [file normalize $file]"
}

# libraries, netlists and parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -hier -no_black_boxes $::env(TOP_DESIGN)]} {
  give_up "not linked"
}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    lappend failures "$instance is not linked as a module"
  }
}

proc read_parasitics {args} {
  if {[catch {with_output_to_variable messages {read_spef {*}$args}} error]} {
    return [list $error]
  }
  return [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
}
foreach problem [read_parasitics $::env(TOP_SPEF)] {
  lappend failures "top parasitics: $problem"
}
foreach instance $partitions {
  foreach problem [read_parasitics -path $instance $::env(PARTITION_SPEF)] {
    lappend failures "$instance parasitics: $problem"
  }
}

# only a driver whose net has no load may lack parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} continue
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} continue
  set pin [get_pins -quiet $name]
  set loads {}
  if {[llength $pin] == 1 && [llength [set net [get_nets -quiet -of_objects $pin]]]} {
    set loads [lsearch -all -inline -not [get_pins -quiet -of_objects $net] $pin]
  }
  if {$kind ne "unannotated" || [llength $pin] != 1 || [llength $loads]} {
    lappend failures "$kind driver $name"
  }
}

# constraints, against the propagated tree
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
foreach line [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}] {
  lappend failures "constraints: $line"
}
set_propagated_clock [all_clocks]
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend failures "no clock $clock"
  }
}
if {[llength $failures]} {
  give_up "[llength $failures] faults in the inputs"
}

# sinks by clock, level and kind, each at its late arrival with the 5%
# derate, as a launch at setup sees it; every register clock pin needs one
proc level_of {name} {
  global partitions
  set level [lindex [split $name /] 0]
  expr {$level in $partitions ? $level : "top"}
}

proc kind_of {pin} {
  expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}
}

set sinks {}
set counted {}
foreach clock $clocks {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      lappend failures "no clock arrival at $name ($clock)"
      continue
    }
    dict lappend sinks $clock [list $name [level_of $name] [kind_of $pin] $late]
    dict set counted $name 1
  }
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $counted [get_full_name $pin]]} {
    lappend failures "no clock arrival at [get_full_name $pin], a sink of no clock"
  }
}

proc figures {entries} {
  set times [lmap entry $entries {lindex $entry 3}]
  set count [llength $times]
  if {!$count} {
    return {0 0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $count $low [expr {[tcl::mathop::+ {*}$times] / $count}] $high [expr {$high - $low}]
}

proc select {entries level kind} {
  lmap entry $entries {
    if {($level ne "all" && [lindex $entry 1] ne $level) || [lindex $entry 2] ne $kind} continue
    set entry
  }
}

set summaries {}
foreach clock $clocks {
  set entries [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}]
  puts "\n$clock: late rising clock arrival at the sinks, ps"
  puts [format "%-9s %-5s %6s %8s %8s %8s %7s" level kind sinks min mean max spread]
  foreach level [concat top $partitions all] {
    foreach kind {flop sram} {
      lassign [figures [select $entries $level $kind]] count low mean high spread
      if {$count} {
        puts [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %7.1f" $level $kind $count $low $mean $high $spread]
      }
    }
  }
  lassign [figures [select $entries all flop]] flops low mean high spread
  if {!$flops} {
    lappend failures "$clock reaches no register"
  }
  set text [format "%d flops, insertion %.1f / %.1f / %.1f ps, spread %.1f ps" $flops $low $mean $high $spread]

  # srams are clocked early against the flops of their own partition
  set leads {}
  foreach level $partitions {
    set memories [select $entries $level sram]
    if {![llength $memories]} continue
    lassign [figures [select $entries $level flop]] count - level_mean
    set level_leads [lmap entry $memories {expr {$level_mean - [lindex $entry 3]}}]
    lappend leads {*}$level_leads
    puts [format "%-9s sram lead %.1f to %.1f ps against the flops' mean of %.1f ps" $level \
      [tcl::mathfunc::min {*}$level_leads] [tcl::mathfunc::max {*}$level_leads] $level_mean]
  }
  if {[llength $leads]} {
    append text [format ", %d srams %.1f to %.1f ps early" [llength $leads] \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  dict set summaries $clock $text
}

# skew of the timed paths, launch less capture latency with the common part
# taken back, without the uncertainty
proc path_skew {clock side} {
  with_output_to_variable text {report_clock_skew -clock [get_clocks $clock] -$side -digits 2}
  puts [string trimright $text]
  set pattern [string map [list SIDE $side] {(-?[0-9.]+) source latency (\S+)[^\n]*\n\s*(-?[0-9.]+) target latency (\S+)[^\n]*\n\s*(-?[0-9.]+) clock uncertainty\n\s*(-?[0-9.]+) CRPR\n-+\n\s*(-?[0-9.]+) SIDE skew}]
  if {![regexp $pattern $text -> source from target to uncertainty crpr total]} {
    return {}
  }
  list [expr {$source + $target + $crpr}] $from $to
}

# first over every check, clock gates and srams included, then between flops
# alone, with the check arcs of the gates and srams disabled
foreach pass {"every check" "flops"} {
  if {$pass eq "flops"} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
    if {[llength $gates]} {
      set_disable_timing -from CLK -to ENA $gates
      set_disable_timing -from CLK -to SE $gates
    }
    if {[llength $memories]} {
      set_disable_timing -from clk $memories
    }
    puts "\ncheck arcs disabled on [llength $gates] clock gates and [llength $memories] srams"
  }
  foreach clock $clocks {
    puts "\n$clock: skew of the timed paths, $pass"
    set skews {}
    foreach side {setup hold} {
      set result [path_skew $clock $side]
      if {![llength $result]} {
        lappend failures "$clock: the $side skew report over $pass was not read"
        lappend skews "$side unread"
      } else {
        lassign $result skew from to
        puts [format "%s skew %.1f ps without the uncertainty, from %s to %s" $side $skew $from $to]
        lappend skews [format "%s %.1f" $side $skew]
      }
    }
    dict append summaries $clock ", path skew over $pass [join $skews { and }] ps"
  }
}

puts ""
foreach failure $failures {
  puts "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
dict for {clock text} $summaries {
  puts "clock skew $clock $corner: $verdict, $text"
}
if {$verdict ne "PASS"} {
  exit 1
}
