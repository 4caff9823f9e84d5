source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] channel_sites.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [site_master $::env(HUB_PIN_BUFFER)]
set port_master [site_master $::env(HUB_PORT_BUFFER)]
sites_init

# the clock is left to the tree, and tied pins to their tie cells
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_nets [[$bterm getNet] getName] 1
    }
  }
}
proc tied {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}

# one buffer at every signal pin, in the first rows beyond the pin's edge;
# an input's buffer drives the pin alone, and an output drives its buffer alone
set rows_deep $::env(HUB_PIN_BUFFER_ROWS)
set reach [expr {5 * $dbu}]
set inputs 0
set outputs 0
set skipped {}
set farthest 0
foreach partition_name [lsort -dictionary $partitions] {
  set partition [$block findInst $partition_name]
  set box [$partition getBBox]
  set pins {}
  foreach iterm [$partition getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      dict set skipped $name unconnected
      continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
      dict set skipped $name clock
      continue
    }
    if {[$iterm isInputSignal] && [tied $net]} {
      dict set skipped $name tied
      continue
    }
    lassign [pin_middle $iterm] x y
    lappend pins [list $x $y $iterm]
  }

  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y iterm
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set edge [$box yMin]
      set rows [sites_rows [expr {$x - $reach}] [expr {$edge - 3 * $dbu}] [expr {$x + $reach}] $edge]
      set levels [lrange [lsort -integer -decreasing -unique [lmap row $rows {dict get $::site_rows $row y0}]] 0 $rows_deep-1]
    } else {
      set edge [$box yMax]
      set rows [sites_rows [expr {$x - $reach}] $edge [expr {$x + $reach}] [expr {$edge + 3 * $dbu}]]
      set levels [lrange [lsort -integer -increasing -unique [lmap row $rows {dict get $::site_rows $row y0}]] 0 $rows_deep-1]
    }
    set nearest {}
    foreach row $rows {
      if {[dict get $::site_rows $row y0] in $levels} {
        lappend nearest $row
      }
    }

    set name "pin_buffer_[$partition getName]_[whole_name [[$iterm getMTerm] getName]]"
    lassign [buffer_create $name $master] buffer input output net
    set outer [$iterm getNet]
    if {[$iterm isInputSignal]} {
      move_load $iterm $net
      $input connect $outer
      incr inputs
    } else {
      move_load $iterm $net
      $output disconnect
      $output connect $outer
      $input connect $net
      incr outputs
    }
    $net setDoNotTouch 1
    set farthest [expr {max($farthest, [sites_hold $buffer $nearest $x $edge])}]

    # a pin wired straight to a port of the top, and to nothing else, gets
    # the port's buffer here, since the flow buffers no port whose only
    # load or driver is held
    if {[llength [$outer getITerms]] != 1} continue
    foreach bterm [$outer getBTerms] {
      lassign [buffer_create "port_buffer_[whole_name [$bterm getName]]" $port_master] port_buffer port_input port_output port_net
      if {[$iterm isInputSignal]} {
        move_load $input $port_net
        $port_input connect $outer
      } else {
        $port_output disconnect
        $output disconnect
        $output connect $port_net
        $port_input connect $port_net
        $port_output connect $outer
      }
      lappend ::port_buffers $port_buffer
    }
  }
}
puts [format "pin buffers: %d inputs and %d outputs of %d partitions, %s each, at most %.3f um from the pin" \
  $inputs $outputs [llength $partitions] [$master getName] [hub_um $farthest]]
puts "pin buffers: [llength $::port_buffers] ports of the top wired to a partition pin get their own buffer, [$port_master getName]"
dict for {name reason} $skipped {
  puts "pin buffers: $name left without one ($reason)"
}
