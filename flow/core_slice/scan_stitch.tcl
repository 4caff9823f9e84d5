set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan stitch: no clock port reaches [$inst getName]"
}

# hierarchical paths of the synchronizer wrappers, read from the netlist
proc synchronizer_paths {netlist top} {
  set children {}
  set instances {}
  set module ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
      dict set children $module {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell instance]} {
      lappend instances [list $module $cell [string trimleft $instance \\]]
    }
  }
  close $file
  foreach item $instances {
    lassign $item module cell instance
    if {[dict exists $children $cell]} {
      dict lappend children $module [list $cell $instance]
    }
  }
  set found {}
  set stack [list [list $top ""]]
  while {[llength $stack]} {
    lassign [lindex $stack end] module prefix
    set stack [lrange $stack 0 end-1]
    foreach child [dict get $children $module] {
      lassign $child cell instance
      if {[regexp {^synchronizer([$_]|$)} $cell]} {
        lappend found $prefix$instance
      } else {
        lappend stack [list $cell $prefix$instance/]
      }
    }
  }
  return $found
}

# first stages: flops of a synchronizer whose data come from outside it; the
# database escapes the brackets that the netlist's names hold
proc inside {path inst} {
  expr {[string first $path/ [string map {\\ {}} [$inst getName]]] == 0}
}
set first_stages {}
foreach path [synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)] {
  foreach inst [$block getInsts] {
    if {![inside $path $inst] || ![[$inst getMaster] isSequential]} continue
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver eq "" || ![inside $path [$driver getInst]]} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# scan flops by clock port; spare flops stay out of the chains until a
# change takes them
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict lappend flops [clock_root $inst] $inst
  }
}
foreach clock [dict keys $flops] {
  if {[lsearch -exact $::env(SCAN_CHAINS) $clock] < 0} {
    error "scan stitch: no chains for clock $clock"
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# a synchronizer's first stage never drives the scan output
proc clear_end {order chain} {
  upvar 1 first_stages first_stages
  if {[dict exists $first_stages [[lindex $order end] getName]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![dict exists $first_stages [[lindex $order $i] getName]]} break
    }
    if {$i < 0} {
      error "scan stitch: chain $chain holds only first stages"
    }
    set tail [lindex $order $i]
    lset order $i [lindex $order end]
    lset order end $tail
  }
  return $order
}

# columns of equal count from west to east, run down and up in turn
proc serpentine {group columns} {
  set placed {}
  foreach inst $group {
    lappend placed [list $inst [lindex [$inst getLocation] 0]]
  }
  set group {}
  foreach item [lsort -integer -index 1 $placed] {
    lappend group [lindex $item 0]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set placed {}
    foreach inst [lrange $group [expr {[llength $group] * $column / $columns}] \
        [expr {[llength $group] * ($column + 1) / $columns - 1}]] {
      lappend placed [list $inst [lindex [$inst getLocation] 1]]
    }
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 $placed] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# output net of a cell with one input and one output, such as a buffer or an
# inverter; empty for anything else
proc repeater_output {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return ""
  }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs != 1 || $output eq "" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [$output getNet]
}

# the top scan output that a partition's scan output reaches through
# repeaters, and the net that holds it
proc partition_output {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        return [list $chain $net]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [repeater_output [$iterm getInst]]
      if {$output ne ""} {
        set next $output
        break
      }
    }
    set net $next
  }
  return ""
}

# each clock's flops are cut into strips from west to east, one a chain; a
# chain runs down and up the columns of its strip in turn, an even number of
# them, so that both ends lie at the north edge with the scan pins. Narrow
# columns keep neighbours in the chain on one leaf of the clock tree, where a
# shift path needs no hold delay.
set columns [expr {[info exists ::env(SCAN_COLUMNS)] ? $::env(SCAN_COLUMNS) : 2}]
if {$columns < 2 || $columns % 2} {
  error "scan stitch: SCAN_COLUMNS must be even, not $columns"
}
set summary {}
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]

# segments behind the partitions' chains: the top's flops nearest each
# partition's scan output are taken off the top's own chains and stitched
# between that output and the top's scan output, so that every chain of the
# clock comes out at the same length. A segment never goes in front of a
# partition, because the equivalence check compares every partition input
# with the synthesized netlist and a scan input driven by a flop fails it.
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set partition_lengths [lassign $::env(SCAN_PARTITION_CHAINS) segment_clock]
  set segments {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    for {set index 0} {$index < [llength $partition_lengths]} {incr index} {
      set pin [$inst findITerm "scan_out\[$index\]"]
      set found [partition_output [$pin getNet]]
      if {$found eq ""} {
        error "scan stitch: [$inst getName]/scan_out\[$index\] reaches no scan output"
      }
      lassign $found chain net
      set box [$pin getBBox]
      dict set segments $chain [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [lindex $partition_lengths $index] [$inst getName]]
    }
  }

  # the longest chain is set by every flop of the clock over every chain
  set own [dict get $flops $segment_clock]
  set index [lsearch -exact $::env(SCAN_CHAINS) $segment_clock]
  set own_chains 0
  foreach word [lrange $::env(SCAN_CHAINS) [expr {$index + 1}] end] {
    if {![string is integer $word]} break
    incr own_chains
  }
  set total [llength $own]
  dict for {chain segment} $segments {
    incr total [lindex $segment 3]
  }
  set count [expr {$own_chains + [dict size $segments]}]
  set longest [expr {($total + $count - 1) / $count}]
  set sizes {}
  set taken 0
  dict for {chain segment} $segments {
    set size [expr {$longest - [lindex $segment 3]}]
    if {$size < 0} {
      error "scan stitch: partition chain behind scan_out\[$chain\] is longer than $longest flops"
    }
    dict set sizes $chain $size
    incr taken $size
  }
  if {$taken > [llength $own]} {
    error "scan stitch: segments want $taken flops of $segment_clock, the top has [llength $own]"
  }

  # nearest pairs of flop and partition scan output first, by manhattan distance
  set pairs {}
  set position 0
  foreach inst $own {
    lassign [$inst getLocation] x y
    dict for {chain segment} $segments {
      lassign $segment net pin_x pin_y
      lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $position $chain]
    }
    incr position
  }
  set members {}
  dict for {chain size} $sizes {
    dict set members $chain {}
  }
  set assigned {}
  set left $taken
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance position chain
    if {[dict exists $assigned $position]} continue
    if {[llength [dict get $members $chain]] >= [dict get $sizes $chain]} continue
    dict lappend members $chain [lindex $own $position]
    dict set assigned $position 1
    if {[incr left -1] == 0} break
  }

  # a partition's segments share out its flops in bands from west to east, in
  # the order of their scan outputs, so that no two of them interleave on the
  # same leaves of the clock tree
  set sides {}
  dict for {chain segment} $segments {
    dict lappend sides [lindex $segment 4] [list $chain [lindex $segment 1]]
  }
  dict for {partition side} $sides {
    set placed {}
    foreach item $side {
      foreach inst [dict get $members [lindex $item 0]] {
        lappend placed [list $inst [lindex [$inst getLocation] 0]]
      }
    }
    set placed [lsort -integer -index 1 $placed]
    set first 0
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $side]] {
      set chain [lindex $item 0]
      set size [llength [dict get $members $chain]]
      set band {}
      foreach entry [lrange $placed $first [expr {$first + $size - 1}]] {
        lappend band [lindex $entry 0]
      }
      dict set members $chain $band
      incr first $size
    }
  }

  set rest {}
  for {set position 0} {$position < [llength $own]} {incr position} {
    if {![dict exists $assigned $position]} {
      lappend rest [lindex $own $position]
    }
  }
  dict set flops $segment_clock $rest

  foreach chain [lsort -integer [dict keys $segments]] {
    if {![llength [dict get $members $chain]]} continue
    lassign [dict get $segments $chain] net pin_x pin_y
    set order [clear_end [serpentine [dict get $members $chain] $columns] $chain]
    set out [$block findBTerm "scan_out\[$chain\]"]
    $out disconnect
    if {[string map {\\ {}} [$net getName]] eq [$out getName]} {
      $net rename "scan_out_${chain}_partition"
    }
    set length 0
    set previous ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
      puts $chain_file "$chain [$inst getName]"
    }
    $out connect $net
    lappend summary [format "chain %d (%s): partition chain of %d and a segment of %d flops, %.0f um" \
      $chain $segment_clock [lindex [dict get $segments $chain] 3] [llength $order] \
      [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  }
}

foreach {clock} [dict keys $flops] {
  set chains {}
  set index [lsearch -exact $::env(SCAN_CHAINS) $clock]
  foreach word [lrange $::env(SCAN_CHAINS) [expr {$index + 1}] end] {
    if {![string is integer $word]} break
    lappend chains $word
  }
  set placed {}
  foreach inst [dict get $flops $clock] {
    lappend placed [list $inst [lindex [$inst getLocation] 0]]
  }
  set members {}
  foreach item [lsort -integer -index 1 $placed] {
    lappend members [lindex $item 0]
  }
  set count [llength $members]
  set strips [llength $chains]
  set strip -1
  foreach chain $chains {
    incr strip
    set first [expr {$count * $strip / $strips}]
    set last [expr {$count * ($strip + 1) / $strips - 1}]
    set group [lrange $members $first $last]
    set order [serpentine $group $columns]

    set order [clear_end $order $chain]

    set net [port_net $block "scan_in\[$chain\]"]
    set length 0
    set previous ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
      puts $chain_file "$chain [$inst getName]"
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$out getNet]
    $out disconnect
    if {$tie ne "NULL"} {
      set driver [driver_of $tie]
      if {[llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
        if {$driver ne ""} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tie
      }
    }
    $out connect $net
    lappend summary [format "chain %d (%s): %d flops, %.0f um" $chain $clock [llength $order] \
      [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  }
}
close $chain_file
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off the chain ends"
foreach line $summary {
  puts "scan stitch: $line"
}
