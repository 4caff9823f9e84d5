# targets; a placed partition lies up to three points under its utilization,
# since the outline leaves room for the clock tree, hold and repair buffers
set target_utilization 52.0
set utilization_margin 3.0
set target_aspect 2.0
set aspect_margin 0.2
set top_layer M5
set chain_count 4
set orientations {west MY east R0}

set failures 0
proc verdict {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# the flow's settings
set settings {}
set file [open $::env(CONFIG_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  upvar #0 settings settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return "(unset)"
}

proc equal {value target} {
  expr {[string is double -strict $value] && $value == $target}
}

verdict [equal [setting SLICE_UTILIZATION] $target_utilization] \
  "outline utilization setting [setting SLICE_UTILIZATION]% (target $target_utilization%)"
verdict [equal [setting SLICE_ASPECT] $target_aspect] \
  "outline aspect setting [setting SLICE_ASPECT] (target $target_aspect)"
foreach {side orientation} $orientations {
  set name SLICE_[string toupper $side]_ORIENTATION
  verdict [expr {[setting $name] eq $orientation}] "$name [setting $name] (target $orientation)"
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  set value [setting $name]
  verdict [expr {[regexp {^M([1-9])$} $value -> level] && $level <= 5}] "$name $value (at most $top_layer)"
}
set chains [lrange [setting SCAN_CHAINS] 1 end]
verdict [expr {[llength $chains] == $chain_count}] "scan chains set [llength $chains] (target $chain_count)"

# the placed partition
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}

# utilization: cells, taps and macros over the core
set area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend srams $inst
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "utilization %.1f%% (target %.0f%% +/- %.0f)" $utilization $target_utilization $utilization_margin]
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
  [format "outline %.3f x %.3f um, aspect %.2f (target %.1f +/- %.1f)" [um [$core dx]] [um [$core dy]] $aspect \
  $target_aspect $aspect_margin]

# srams: two columns, pins facing the logic column, on the grid and flush
foreach row [$block getRows] {
  set site [$row getSite]
  break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
verdict [expr {[llength $srams] == 4}] "[llength $srams] srams (target 4)"
set column_left [$core xMin]
set column_right [$core xMax]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax] ? "west" : "east"}]
  set end [expr {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax] ? "south" : "north"}]
  set wanted_end [expr {[string match *egress* $name] ? "south" : "north"}]
  verdict [expr {$end eq $wanted_end}] "$name at the $end end (target $wanted_end)"
  set orientation [$inst getOrient]
  verdict [expr {$orientation eq [dict get $orientations $side]}] \
    "$name orientation $orientation on the $side side (target [dict get $orientations $side])"

  set facing 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$side eq "west" ? [$pin xMax] != [$box xMax] : [$pin xMin] != [$box xMin]} {
      set facing 0
    }
  }
  verdict $facing "$name pins face the logic column"

  set x [expr {[$box xMin] - [$core xMin]}]
  set y [expr {[$box yMin] - [$core yMin]}]
  verdict [expr {$x % $site_width == 0 && $y % $row_height == 0 && $y % $m4_pitch == 0}] \
    [format "%s at %.3f %.3f on the site, row and m4 grid" $name [um [$box xMin]] [um [$box yMin]]]
  set gap_x [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set gap_y [expr {$end eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
  verdict [expr {$gap_x >= 0 && $gap_x < $site_width && $gap_y >= 0 && $gap_y < $row_height}] \
    [format "%s flush with the core edges (gaps %.3f and %.3f um)" $name [um $gap_x] [um $gap_y]]
  if {$side eq "west"} {
    set column_left [expr {max($column_left, [$box xMax])}]
  } else {
    set column_right [expr {min($column_right, [$box xMin])}]
  }
}
puts [format "note: logic column %.2f um wide" [um [expr {$column_right - $column_left}]]]

# pins: core port south, everything else north, supplies on m5 only
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$kind in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          lappend high "$name on [[$box getTechLayer] getName]"
        }
        continue
      }
      if {$level > 5} {
        lappend high "$name on [[$box getTechLayer] getName]"
      }
      set edge other
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      }
      set wanted [expr {[string match core_* $name] ? "south" : "north"}]
      if {$edge ne $wanted} {
        lappend misplaced "$name ($edge)"
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] "pin sides: core port south, the rest north [lrange $misplaced 0 5]"
verdict [expr {![llength $high]}] "pin layers: signals up to $top_layer, supplies on $top_layer [lrange $high 0 5]"

# layers of the power grid and of any wiring
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
        lappend above [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
        lappend above [$net getName]
      }
    }
  }
}
verdict [expr {![llength $above]}] "wiring up to $top_layer [lrange [lsort -unique $above] 0 5]"

# scan: every flop a scan flop on exactly one chain from scan_in to scan_out;
# a spare flop stays off the chains only while its D is on its group's tie
# net, and one that a change takes is a scan flop like any other
proc on_tie_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  string match spare_*_low [[$iterm getNet] getName]
}
set scan_flops {}
set spare_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match spare_* [$inst getName]] && [on_tie_net $inst D]} {
    lappend spare_flops $inst
  } elseif {[string match SDF* [$master getName]]} {
    dict set scan_flops [$inst getName] 0
  } elseif {![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] "every flop is a scan flop [lrange $plain 0 5]"

# untaken spare flops: every input but the clock on the tie net
set loose {}
foreach inst $spare_flops {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {![on_tie_net $inst [[$iterm getMTerm] getName]]} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set taken [llength [lsearch -all -glob [dict keys $scan_flops] spare_*]]
verdict [expr {![llength $loose]}] \
  "[llength $spare_flops] untaken spare flops off the chains with tied inputs, $taken taken by a change and traced as scan flops [lrange $loose 0 5]"

# buffers and inverters: one input, one output and no state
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

proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [repeater_output $inst] ne ""} {
      lappend found {*}[next_in_chain [repeater_output $inst]]
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater_output $inst] ne "" && [reaches_port [repeater_output $inst] $name]} {
      return 1
    }
  }
  return 0
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set ok 0
  set length 0
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set net [$port getNet]
    while {1} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} break
      set inst [[lindex $next 0] getInst]
      if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} break
      dict set scan_flops [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
      if {[reaches_port $net "scan_out\[$chain\]"]} {
        set ok 1
        break
      }
    }
  }
  verdict $ok "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
  lappend lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
verdict [expr {$missing == 0}] "every scan flop lies on a chain ($missing outside)"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest - $shortest <= 0.02 * $longest + 1}] "chains balanced ($shortest to $longest flops)"
}

# scan enable buffered as a tree
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set buffers 0
set enables 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater_output $inst] ne ""} {
      incr buffers
      lappend nets [repeater_output $inst]
    } else {
      incr enables
    }
  }
}
set scan_enables 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $spare_flops $inst] >= 0} continue
  if {[$inst findITerm SE] ne "NULL"} {
    incr scan_enables
  }
}
verdict [expr {$enables == $scan_enables}] "scan_en reaches $enables of $scan_enables scan enable pins"
verdict [expr {$buffers > 0 && $widest <= 64}] \
  "scan_en buffered as a tree: $buffers buffers, at most $widest loads on a net (at most 64)"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
