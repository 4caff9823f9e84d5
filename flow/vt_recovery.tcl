# SLVT cells with setup slack to spare go back to RVT, or else to LVT, on the
# routed database: the three flavours share each cell's outline and pins, so
# the wires stay. Swaps are made in steps of falling slack, and a step is
# taken back cell by cell where it leaves setup under the margin. Hold only
# gains from slower cells.
set margin $::env(VT_RECOVERY_MARGIN)
set block [ord::get_db_block]

proc flavour_master {master flavour} {
  regsub {_ASAP7_75t_SL$} [$master getName] "_ASAP7_75t_$flavour" name
  set found [[ord::get_db] findMaster $name]
  expr {$found eq "NULL" || [get_lib_cells -quiet */$name] eq "" ? "" : $found}
}

# a cell's slack counts the paths through it and those through the drivers
# of its inputs, whose load a swap changes; cells of the clock network stay
proc cell_slack {inst} {
  set cell [get_cells [$inst getName]]
  set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      return ""
    }
  }
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc logic_count {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

set before [logic_count]
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
puts [format "vt recovery: before, LVT %d, RVT %d, SLVT %d; setup %.1f ps, hold %.1f ps" \
  [dict get $before L] [dict get $before R] [dict get $before SL] $start_setup $start_hold]

# each step swaps the cells whose slack is at least the step's floor; a
# swap that brings a cell's slack under the margin is taken back
foreach {flavour floor} $::env(VT_RECOVERY_STEPS) {
  set swapped {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
    set target [flavour_master [$inst getMaster] $flavour]
    if {$target eq ""} continue
    set slack [cell_slack $inst]
    if {$slack eq "" || $slack < $floor} continue
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $target
  }
  set undone 0
  while {[llength $swapped]} {
    set kept {}
    set back 0
    foreach entry $swapped {
      lassign $entry inst master
      set slack [cell_slack $inst]
      if {$slack ne "" && $slack < $margin} {
        $inst swapMaster $master
        incr back
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
    incr undone $back
    if {!$back} break
  }
  puts [format "vt recovery: to %s from %.0f ps of slack, %d kept, %d taken back" $flavour $floor [llength $swapped] $undone]
}

set after [logic_count]
puts [format "vt recovery: after, LVT %d, RVT %d, SLVT %d; setup %.1f ps, hold %.1f ps" \
  [dict get $after L] [dict get $after R] [dict get $after SL] [worst_slack -max] [worst_slack -min]]
if {[worst_slack -max] < min($margin, $start_setup) - 1} {
  error "vt recovery: setup at [worst_slack -max] ps, under [format %.1f [expr {min($margin, $start_setup)}]] ps"
}
