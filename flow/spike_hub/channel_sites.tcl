# free room in the rows for cells that are placed by script and held there.
# The grid's m1 to m2 via arrays are kept clear by two sites on each side,
# since a held cell cannot be moved off them before detailed routing.
proc sites_init {} {
  set block [ord::get_db_block]
  set ::site_rows {}
  set ::site_rows_at {}
  set ::site_row_height ""
  set ::site_row_origin ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set name [$row getName]
    dict set ::site_rows $name [dict create x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax] \
      orient [$row getOrient] site [[$row getSite] getWidth] taken {}]
    dict lappend ::site_rows_at [$box yMin] $name
    set ::site_row_height [$box dy]
    if {$::site_row_origin eq "" || [$box yMin] < $::site_row_origin} {
      set ::site_row_origin [$box yMin]
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    sites_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  set margin [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        if {[[[$box getBlockVia] getBottomLayer] getName] ne "M1"} continue
        sites_block [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]
      }
    }
  }
}

# rows that an area touches, rails included
proc sites_touched {x0 y0 x1 y1} {
  set found {}
  set first [expr {int(floor(double($y0 - $::site_row_height - $::site_row_origin) / $::site_row_height))}]
  set last [expr {int(ceil(double($y1 - $::site_row_origin) / $::site_row_height))}]
  for {set index $first} {$index <= $last} {incr index} {
    set key [expr {$::site_row_origin + $index * $::site_row_height}]
    if {![dict exists $::site_rows_at $key]} continue
    foreach name [dict get $::site_rows_at $key] {
      set row [dict get $::site_rows $name]
      if {[dict get $row y1] < $y0 || [dict get $row y0] > $y1} continue
      if {[dict get $row x1] <= $x0 || [dict get $row x0] >= $x1} continue
      lappend found $name
    }
  }
  return $found
}

proc sites_block {x0 y0 x1 y1} {
  foreach name [sites_touched $x0 $y0 $x1 $y1] {
    dict set ::site_rows $name taken [lsort -integer -index 0 [concat [dict get $::site_rows $name taken] [list [list $x0 $x1]]]]
  }
}

# rows whose middle lies between two heights and which reach over a span of x
proc sites_rows {x0 y0 x1 y1} {
  set found {}
  foreach name [sites_touched $x0 $y0 $x1 $y1] {
    set row [dict get $::site_rows $name]
    set middle [expr {([dict get $row y0] + [dict get $row y1]) / 2}]
    if {$middle >= $y0 && $middle <= $y1} {
      lappend found $name
    }
  }
  return $found
}

# the free place of a master nearest to a point, by the distance of the
# cell's middle in x and y
proc sites_nearest {rows master x y} {
  set width [$master getWidth]
  set wanted [expr {$x - $width / 2}]
  set best ""
  foreach name $rows {
    set row [dict get $::site_rows $name]
    set site [dict get $row site]
    set origin [dict get $row x0]
    set end [dict get $row x1]
    set middle [expr {([dict get $row y0] + [dict get $row y1]) / 2}]
    set start $origin
    foreach gap [concat [dict get $row taken] [list [list $end $end]]] {
      lassign $gap taken_from taken_to
      set low [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double(min($taken_from, $end) - $width - $origin) / $site)) * $site}]
      if {$high >= $low} {
        set place [expr {$origin + round(double($wanted - $origin) / $site) * $site}]
        set place [expr {max($low, min($high, $place))}]
        set cost [expr {abs($place - $wanted) + abs($middle - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $name $place]
        }
      }
      set start [expr {max($start, $taken_to)}]
    }
  }
  if {$best eq ""} {
    error [format "held cells: no room for %s near %.3f %.3f um" [$master getName] [hub_um $x] [hub_um $y]]
  }
  return $best
}

# places the cell and holds it there against the placers; returns the
# distance from the point asked for
proc sites_hold {inst rows x y} {
  lassign [sites_nearest $rows [$inst getMaster] $x $y] cost name place
  set row [dict get $::site_rows $name]
  $inst setOrient [dict get $row orient]
  $inst setLocation $place [dict get $row y0]
  $inst setPlacementStatus FIRM
  lappend ::held_cells $inst
  set box [$inst getBBox]
  dict set ::site_rows $name taken [lsort -integer -index 0 [concat [dict get $row taken] [list [list [$box xMin] [$box xMax]]]]]
  return $cost
}

proc site_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "held cells: no cell $name"
  }
  return $master
}

# a buffer and the net on its output, both new; the net takes the buffer's
# name with _out, since a net and an instance of one name clash in a Verilog
# netlist (sign-off's reader stopped on the first such name)
proc buffer_create {name master} {
  set block [ord::get_db_block]
  set net_name ${name}_out
  foreach taken [list [$block findInst $name] [$block findNet $name] [$block findInst $net_name] [$block findNet $net_name]] {
    if {$taken ne "NULL"} {
      error "held cells: $name or $net_name exists already"
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  lassign [buffer_pins $inst] input output
  $output connect $net
  list $inst $input $output $net
}

proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  list $input $output
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc whole_name {text} {
  string trim [regsub -all {[^A-Za-z0-9]+} $text _] _
}

proc pin_middle {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a buffer that synthesis or repair put in, not one placed here
proc removable_buffer {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
    && [$inst getPlacementStatus] ni {FIRM LOCKED}}
}

# buffers that synthesis or repair left behind a net go, and their loads
# move onto the net itself; a buffer that drives a port stays
proc flatten_buffers {net} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![removable_buffer $inst]} continue
      lassign [buffer_pins $inst] input output
      set inner [$output getNet]
      if {$inner eq "NULL" || [llength [$inner getBTerms]]} continue
      foreach load [$inner getITerms] {
        if {$load ne $output} {
          move_load $load $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inner
      incr removed
      set changed 1
      break
    }
  }
  return $removed
}

proc source_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![removable_buffer [$driver getInst]]} {
      return $net
    }
    set net [[lindex [buffer_pins [$driver getInst]] 0] getNet]
  }
}

# the register that launches a tree, with the inverter or buffer between it
# and the tree, joins the router's group, which holds it beside the router at
# the centre, near the trees' roots
proc join_router_group {net} {
  set group [[ord::get_db_block] findGroup router]
  if {$group eq "NULL"} {
    error "held cells: no router group to hold the register of [$net getName]"
  }
  set joined 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      $group addInst $inst
      incr joined
    }
    if {[[$inst getMaster] isSequential]} break
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
    set net [[lindex $inputs 0] getNet]
  }
  return $joined
}

# the partitions in columns, west to east, and the central channel between
# the rows; trunk buffers stand at least 2 um from either row of partitions,
# clear of the pin buffers, and 2 um or more off the channel's middle line,
# whose rows are left to the router's links and their repeaters
proc channel_plan {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  set heights [lsort -integer [lmap inst $partitions {[$inst getBBox] yMin}]]
  set south_top 0
  set north_bottom ""
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] < [lindex $heights [expr {[llength $heights] / 2}]]} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } elseif {$north_bottom eq "" || [$box yMin] < $north_bottom} {
      set north_bottom [$box yMin]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {2 * $dbu}]
  set middle [expr {($south_top + $north_bottom) / 2}]
  set lane [expr {2 * $dbu}]
  set die [$block getDieArea]
  set rows [concat \
    [sites_rows [$die xMin] [expr {$south_top + $clearance}] [$die xMax] [expr {$middle - $lane}]] \
    [sites_rows [$die xMin] [expr {$middle + $lane}] [$die xMax] [expr {$north_bottom - $clearance}]]]
  dict create partitions $partitions \
    origins [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] xMin}]] \
    middle $middle rows $rows
}
