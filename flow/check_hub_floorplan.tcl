# targets
set max_channel 12.0
set keepout_share 0.1
set max_aspect_error 0.05
set top_layer 7
set supply_layers {M8 M9}
set rail_layer M1
set row_orientations {south R0 north MX}
set chains {spike_clk {32 33 34 35} fabric_clk {36}}
set partition_chains {spike_clk 589 590 590 590}
set longest_chain 726
set pin_reach 12.0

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
proc level {name} {
  if {[regexp {^M([1-9])$} $name -> level]} {
    return $level
  }
  return 99
}

set channel [setting HUB_CHANNEL]
verdict [expr {[string is double -strict $channel] && $channel <= $max_channel}] \
  "channel setting $channel um (at most $max_channel)"
verdict [expr {[setting HUB_KEEPOUT_SHARE] eq $keepout_share}] \
  "keep-out setting [setting HUB_KEEPOUT_SHARE] of the height (target $keepout_share)"
foreach {side orientation} $row_orientations {
  set name HUB_[string toupper $side]_ORIENTATION
  verdict [expr {[setting $name] eq $orientation}] "$name [setting $name] (target $orientation)"
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  verdict [expr {[level [setting $name]] <= $top_layer}] "$name [setting $name] (at most M$top_layer)"
}
verdict [expr {[setting MAX_ROUTING_LAYER] eq "M$top_layer"}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] (target M$top_layer)"
set scan_setting [setting SCAN_CHAINS]
dict for {clock numbers} $chains {
  set index [lsearch -exact $scan_setting $clock]
  set found {}
  if {$index >= 0} {
    foreach word [lrange $scan_setting [expr {$index + 1}] end] {
      if {![string is integer $word]} break
      lappend found $word
    }
  }
  verdict [expr {$found eq $numbers}] "scan chains of $clock set to {$found} (target {$numbers})"
}
verdict [expr {[setting SCAN_PARTITION_CHAINS] eq $partition_chains}] \
  "partition chains set to {[setting SCAN_PARTITION_CHAINS]} (target {$partition_chains})"

# the placed top
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}

# near-square die
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($aspect - 1.0) <= $max_aspect_error}] \
  [format "die %.3f x %.3f um, aspect %.3f (1 +/- %.2f)" [um [$die dx]] [um [$die dy]] $aspect $max_aspect_error]

# partitions: two rows of four, south row R0 on the strip, north row MX
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
verdict [expr {[llength $partitions] == 8}] "[llength $partitions] partitions (target 8)"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {south {} north {}}
foreach inst $partitions {
  set box [$inst getBBox]
  set side [expr {[$box yMin] + [$box yMax] < 2 * $middle ? "south" : "north"}]
  dict lappend rows $side $inst
  set wanted [dict get $row_orientations $side]
  verdict [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in the $side row is [$inst getOrient] (target $wanted)"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed ([$inst getPlacementStatus])"
}
foreach side {south north} {
  set members [dict get $rows $side]
  set bottoms {}
  foreach inst $members {
    lappend bottoms [[$inst getBBox] yMin]
  }
  verdict [expr {[llength $members] == 4 && [llength [lsort -unique $bottoms]] == 1}] \
    "$side row: [llength $members] partitions on one line"
}

# channels between the columns and between the rows
foreach side {south north} {
  set placed {}
  foreach inst [dict get $rows $side] {
    lappend placed [list $inst [[$inst getBBox] xMin]]
  }
  set previous ""
  foreach item [lsort -integer -index 1 $placed] {
    set inst [lindex $item 0]
    if {$previous ne ""} {
      set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      verdict [expr {$gap > 0 && $gap <= $max_channel}] \
        [format "channel between %s and %s %.3f um (at most %.0f)" [$previous getName] [$inst getName] $gap $max_channel]
    }
    set previous $inst
  }
}
set south_top 0
set north_bottom [$die yMax]
set strip [$die yMax]
foreach inst [dict get $rows south] {
  set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  set strip [expr {min($strip, [[$inst getBBox] yMin] - [$die yMin])}]
}
foreach inst [dict get $rows north] {
  set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
}
set gap [um [expr {$north_bottom - $south_top}]]
verdict [expr {$gap > 0 && $gap <= $max_channel}] [format "central channel %.3f um (at most %.0f)" $gap $max_channel]

# pins of the partitions: core port towards the die edge, tree pins towards the central channel
foreach inst $partitions {
  set box [$inst getBBox]
  set side [expr {[$box yMin] + [$box yMax] < 2 * $middle ? "south" : "north"}]
  set wrong {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(VDD|VSS)$} $name]} continue
    set pin [$iterm getBBox]
    if {[string match core_* $name]} {
      set facing [expr {$side eq "south" ? [$pin yMin] == [$box yMin] : [$pin yMax] == [$box yMax]}]
    } elseif {[regexp {^(up|down)_} $name]} {
      set facing [expr {$side eq "south" ? [$pin yMax] == [$box yMax] : [$pin yMin] == [$box yMin]}]
    } else {
      continue
    }
    if {!$facing} {
      lappend wrong $name
    }
  }
  verdict [expr {![llength $wrong]}] \
    "[$inst getName]: core port faces the $side edge, tree pins face the central channel [lrange $wrong 0 3]"
}

# keep-out: a square at the southeast corner, a tenth of the height, as tall
# as the strip, with no cells or rows and closed to signal wiring
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set keepout $box
  }
}
verdict [expr {$keepout ne ""}] "placement blockage at the southeast corner"
if {$keepout ne ""} {
  set side [expr {[$keepout xMax] - [$keepout xMin]}]
  set height [expr {[$keepout yMax] - [$keepout yMin]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tenth [expr {$keepout_share * [$die dy]}]
  verdict [expr {$side == $height}] [format "keep-out square (%.3f x %.3f um)" [um $side] [um $height]]
  verdict [expr {$side >= $tenth && $side < $tenth + $row_height}] \
    [format "keep-out side %.3f um, a tenth of the die height is %.3f um" [um $side] [um $tenth]]
  verdict [expr {$strip == $side}] [format "south row stands on a strip of %.3f um, the keep-out's side" [um $strip]]

  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {![llength $inside]}] "keep-out empty of cells [lrange $inside 0 3]"
  set rows_inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      incr rows_inside
    }
  }
  verdict [expr {$rows_inside == 0}] "no rows in the keep-out ($rows_inside)"

  set closed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend closed [[$box getTechLayer] getName]
    }
  }
  set open {}
  for {set level 1} {$level <= $top_layer} {incr level} {
    if {"M$level" ni $closed} {
      lappend open M$level
    }
  }
  verdict [expr {![llength $open]}] "keep-out closed to wiring on M1 to M$top_layer (open: $open)"
}

# pins of the top
proc port_side {bterm} {
  upvar #0 die die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        return [list bottom [$box xMin] [[$box getTechLayer] getName]]
      } elseif {[$box yMax] == [$die yMax]} {
        return [list top [$box xMin] [[$box getTechLayer] getName]]
      } elseif {[$box xMin] == [$die xMin]} {
        return [list left [$box yMin] [[$box getTechLayer] getName]]
      } elseif {[$box xMax] == [$die xMax]} {
        return [list right [$box yMin] [[$box getTechLayer] getName]]
      }
      return [list inside 0 [[$box getTechLayer] getName]]
    }
  }
  return [list unplaced 0 none]
}

# the centre channels, from the partitions
set column_gaps {}
set previous ""
set placed {}
foreach inst [dict get $rows south] {
  lappend placed [list $inst [[$inst getBBox] xMin]]
}
foreach item [lsort -integer -index 1 $placed] {
  set inst [lindex $item 0]
  if {$previous ne ""} {
    lappend column_gaps [list [[$previous getBBox] xMax] [[$inst getBBox] xMin]]
  }
  set previous $inst
}
lassign [lindex $column_gaps 1] middle_from middle_to

proc check_ports {pattern edge from to text} {
  upvar #0 block block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    lassign [port_side $bterm] side position
    if {$side ne $edge || $position < $from || $position > $to} {
      lappend wrong "[$bterm getName] ($side [um $position])"
    }
  }
  verdict [expr {$count > 0 && ![llength $wrong]}] "$count $pattern pins $text [lrange $wrong 0 3]"
}
set reach [expr {round($pin_reach * $dbu)}]
check_ports west_* left $south_top $north_bottom "on the west edge along the central channel"
check_ports east_* right $south_top $north_bottom "on the east edge along the central channel"
check_ports north_* top $middle_from $middle_to "on the north edge at the middle channel"
check_ports south_* bottom $middle_from $middle_to "on the south edge at the middle channel"
check_ports ahb_* left [$die yMin] [$die yMax] "on the west edge"
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  set side [expr {[$box yMin] + [$box yMax] < 2 * $middle ? "bottom" : "top"}]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {![string match core_* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    if {$low eq "" || [$pin xMin] < $low} {
      set low [$pin xMin]
    }
    if {$high eq "" || [$pin xMax] > $high} {
      set high [$pin xMax]
    }
  }
  check_ports core${index}_* $side [expr {$low - $reach}] [expr {$high + $reach}] \
    "on the $side edge within $pin_reach um of [$inst getName]'s core pins"
}

# scan ports of the partition chains at the nearer end of the central channel
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  set edge [expr {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax] ? "left" : "right"}]
  set count [expr {[llength $partition_chains] - 1}]
  set wrong {}
  for {set chain [expr {$count * $index}]} {$chain < $count * ($index + 1)} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set bterm [$block findBTerm $name]
      set side [expr {$bterm eq "NULL" ? {none 0} : [port_side $bterm]}]
      lassign $side side position
      if {$side ne $edge || $position < $south_top || $position > $north_bottom} {
        lappend wrong "$name ($side [um $position])"
      }
    }
  }
  verdict [expr {![llength $wrong]}] \
    "scan ports of [$inst getName] on the $edge edge along the central channel [lrange $wrong 0 3]"
}

set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_layers} {
          lappend supply_pins "[$bterm getName] on $layer"
        }
      } elseif {[level $layer] > $top_layer} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {![llength $high_pins]}] "signal pins up to M$top_layer [lrange $high_pins 0 3]"
verdict [expr {![llength $supply_pins]}] "supply pins on $supply_layers [lrange $supply_pins 0 3]"

# wiring: supplies as m1 rails and m8 and m9 straps, signals up to m7
set strap_layers {}
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # patches that fill a via stack's landing to the minimum area are no straps
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      dict set strap_layers [[$box getTechLayer] getName] 1
    }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high_wires [$net getName]
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
verdict [expr {$strap_layers eq [lsort [concat $rail_layer $supply_layers]]}] \
  "supply wiring on $strap_layers (target $rail_layer [join $supply_layers { }])"
verdict [expr {![llength $high_wires]}] "signal wiring up to M$top_layer [lrange [lsort -unique $high_wires] 0 3]"

# scan: every flop a scan flop, on exactly one chain of its own clock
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

# loads of a net through buffers and inverters
proc loads_through_repeaters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set next [repeater_output [$iterm getInst]]
    if {$next ne ""} {
      lappend found {*}[loads_through_repeaters $next]
    } else {
      lappend found $iterm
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
  return ""
}

# a spare flop stays off the chains only while its D is on its group's tie
# net; one that a change takes is a scan flop like any other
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

# spare cells fixed on the rows, clear of the partitions' halos
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set spare_cells 0
set misplaced {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_cells
  set box [$inst getBBox]
  set ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [dict exists $row_spans [$box yMin]]}]
  if {$ok} {
    set ok 0
    foreach span [dict get $row_spans [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set ok 1
      }
    }
  }
  foreach partition $partitions {
    set other [$partition getBBox]
    if {[$box xMax] > [$other xMin] - $halo_x * $dbu && [$box xMin] < [$other xMax] + $halo_x * $dbu
        && [$box yMax] > [$other yMin] - $halo_y * $dbu && [$box yMin] < [$other yMax] + $halo_y * $dbu} {
      set ok 0
    }
  }
  if {!$ok} {
    lappend misplaced [$inst getName]
  }
}
verdict [expr {$spare_cells > 0 && ![llength $misplaced]}] \
  "$spare_cells spare cells fixed on rows, clear of the partitions' halos [lrange $misplaced 0 3]"

# a chain from a net through scan flops to a port; marks its flops as taken
proc walk_chain {net port} {
  upvar #0 scan_flops scan_flops
  set ok 0
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    set next {}
    foreach iterm [loads_through_repeaters $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} break
    dict set scan_flops [$inst getName] 1
    dict set clocks [clock_root $inst] 1
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
    if {[reaches_port $net $port]} {
      set ok 1
      break
    }
  }
  list $ok $length [dict keys $clocks] $last
}

set partition_clock [lindex $partition_chains 0]
set partition_lengths [lrange $partition_chains 1 end]
set lengths {}
dict for {clock numbers} $chains {
  foreach chain $numbers {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    lassign [walk_chain $net "scan_out\[$chain\]"] ok length clocks last
    verdict $ok "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    verdict [expr {$clocks eq $clock}] "chain $chain holds flops of $clock only ($clocks)"
    verdict [expr {![regexp {/stage\$} $last]}] "chain $chain does not end on a synchronizer's first stage ($last)"
    if {$clock eq $partition_clock} {
      verdict [expr {$length <= $longest_chain}] "chain $chain holds $length flops (at most $longest_chain)"
      lappend lengths $length
    }
  }
}

# each partition chain: in from its port through buffers only, out through a
# segment of top flops to its port
set count [llength $partition_lengths]
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> index]} continue
  for {set chain 0} {$chain < $count} {incr chain} {
    set top_chain [expr {$count * $index + $chain}]
    set input [$block findBTerm "scan_in\[$top_chain\]"]
    set pin [$inst findITerm "scan_in\[$chain\]"]
    set in_ok 0
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set in_ok [expr {[lsearch -exact [loads_through_repeaters [$input getNet]] $pin] >= 0}]
    }
    verdict $in_ok "scan_in\[$top_chain\] reaches [$inst getName]/scan_in\[$chain\] through buffers only"

    lassign [walk_chain [[$inst findITerm "scan_out\[$chain\]"] getNet] "scan_out\[$top_chain\]"] \
      ok length clocks last
    set total [expr {[lindex $partition_lengths $chain] + $length}]
    verdict [expr {$ok && $length > 0}] \
      "[$inst getName]/scan_out\[$chain\] reaches scan_out\[$top_chain\] through a segment of $length flops"
    verdict [expr {$clocks eq $partition_clock}] "segment of chain $top_chain holds flops of $partition_clock only ($clocks)"
    verdict [expr {![regexp {/stage\$} $last]}] "chain $top_chain does not end on a synchronizer's first stage ($last)"
    verdict [expr {$total <= $longest_chain}] \
      "chain $top_chain holds [lindex $partition_lengths $chain] and $length flops, $total in all (at most $longest_chain)"
    lappend lengths $total
  }
}

set missing [llength [lsearch -all [dict values $scan_flops] 0]]
verdict [expr {$missing == 0}] "every scan flop lies on a chain ($missing outside)"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest - $shortest <= 0.02 * $longest + 1}] \
    "[llength $lengths] $partition_clock chains balanced ($shortest to $longest flops)"
}

# scan enable buffered as a tree to every scan enable pin and partition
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
  if {[$inst findITerm SE] ne "NULL" || [$inst findITerm scan_en] ne "NULL"} {
    incr scan_enables
  }
}
verdict [expr {$enables == $scan_enables}] "scan_en reaches $enables of $scan_enables scan enable pins"
verdict [expr {$buffers > 0 && $widest <= 64}] \
  "scan_en buffered as a tree: $buffers buffers, at most $widest loads on a net (at most 64)"

if {$failures} {
  puts "check_hub_floorplan: $failures failed"
  exit 1
}
puts "check_hub_floorplan: all passed"
