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

# scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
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
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set column_first [expr {[llength $group] * $column / $columns}]
      set column_last [expr {[llength $group] * ($column + 1) / $columns - 1}]
      set placed {}
      foreach inst [lrange $group $column_first $column_last] {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $y]
      }
      set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
      foreach item [lsort -integer $direction -index 1 $placed] {
        lappend order [lindex $item 0]
      }
    }

    # a synchronizer's first stage never drives the scan output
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
