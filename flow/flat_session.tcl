set partitions $::env(PARTITION_INSTANCES)
set failures {}

# inputs
set inputs [concat $::env(LIB_FILES) [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) \
  $::env(TOP_LAYOUT) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC_FILE)]]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    lappend failures "input missing or empty: $file"
  }
}

# the partition must be the one the top was built on, file by file, as its
# floorplan recorded it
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
  } else {
    lassign [dict get $built $name] digest source
    set now [lindex [exec sha256sum $file] 0]
    if {$now ne $digest} {
      lappend failures "$file is not the partition the top was built on: sha256 $now, the top's floorplan read $source with sha256 $digest"
    } else {
      puts "  paired $file, sha256 $now"
    }
  }
}
if {[llength $failures]} {
  session_failed "[llength $failures] inputs missing or not paired"
}
puts $session_title
set listed {}
foreach file [lrange $inputs [llength $::env(LIB_FILES)] end] {
  if {$file in $listed} continue
  lappend listed $file
  puts "  read [file normalize $file], [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

# libraries and netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -hier -no_black_boxes $::env(TOP_DESIGN)]} {
  lappend failures "link of $::env(TOP_DESIGN): a cell is in no Liberty file"
  session_failed "not linked"
}

# each partition must be linked as its netlist, not as a box
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    lappend failures "no partition instance $instance"
  } elseif {[llength [get_cells -quiet $instance/*]] == 0} {
    lappend failures "$instance has no cells: the partition is not linked as a module"
  } else {
    puts "  $instance: [get_property $cell ref_name], [llength [get_cells $instance/*]] cells"
  }
}

# parasitics
proc slice_of {name} {
  lindex [split $name /] 0
}

proc read_parasitics {args} {
  if {[catch {with_output_to_variable messages {read_spef {*}$args}} error]} {
    return [list $error]
  }
  set problems [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
  foreach line [split [string trim $messages] \n] {
    puts "  $line"
  }
  return $problems
}
foreach problem [read_parasitics $::env(TOP_SPEF)] {
  lappend failures "top parasitics: $problem"
}
foreach instance $partitions {
  foreach problem [read_parasitics -path $instance $::env(PARTITION_SPEF)] {
    lappend failures "$instance parasitics: $problem"
  }
}

# a driver whose net has no load gets no wire and no entry in the SPEF, and
# only such drivers may stay unannotated
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
set dangling {}
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} continue
  set pin [get_pins -quiet $name]
  set port {}
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
    set port $pin
  }
  set loads {}
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      set loads [concat [get_pins -quiet -of_objects $net] \
        [lsearch -all -inline -not [get_ports -quiet -of_objects $net] $port]]
      set loads [lsearch -all -inline -not $loads $pin]
    }
  }
  if {$kind eq "unannotated" && [llength $pin] == 1 && ![llength $loads]} {
    lappend dangling [get_full_name $pin]
  } else {
    lappend failures "$kind driver $name"
  }
}
puts "parasitics: [llength $dangling] unannotated drivers, each on a net without a load"
set copies {}
foreach name $dangling {
  if {[slice_of $name] in $partitions} {
    set name "<partition>/[join [lrange [split $name /] 1 end] /]"
  }
  dict incr copies $name
}
dict for {name count} $copies {
  puts [expr {$count > 1 ? "  $name, $count copies" : "  $name"}]
}

# constraints, against the propagated tree. The partitions' registers are kept
# out of the register list while the constraints choose the port budgets'
# reference, because the budgets are the top's own and the sign-off sees only
# the top's registers through the partitions' views.
rename all_registers all_registers_flat
proc all_registers {args} {
  lmap pin [all_registers_flat {*}$args] {
    if {[slice_of [get_full_name $pin]] in $::partitions} continue
    set pin
  }
}
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
foreach line [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}] {
  lappend failures "constraints: $line"
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch $words -reference_pin]
  if {$at >= 0} {
    set reference [lindex $words $at+1]
    puts [format "port budgets of %s count from %s, at the mean of %.1f ps over the top's registers" [get_name $clock] \
      [get_full_name $reference] [mean_clock_arrival [get_name $clock]]]
    if {[slice_of [get_full_name $reference]] in $partitions} {
      lappend failures "port budgets of [get_name $clock] count from a partition's register"
    }
  }
}
rename all_registers {}
rename all_registers_flat all_registers

if {[llength $failures]} {
  session_failed "[llength $failures] faults in the inputs"
}
