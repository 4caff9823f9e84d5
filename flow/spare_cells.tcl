# spare cell groups for later metal-only changes. Each group is one run of
# cells on a row, its inputs held low by a tie cell of its own and its outputs
# left open; a spare flop takes the clock net so that the tree reaches it.
# Cells are placed and fixed before global placement, so that placement, the
# tree and the repairs work around them.

# the mix of one group: type and count, strongest last
set ::spare_mix {
  INVx2 2
  INVx4 1
  BUFx2 1
  BUFx4 1
  NAND2x1 2
  NOR2x1 2
  AOI21x1 2
  OAI21x1 1
  AOI22x1 1
  OAI22x1 1
  XOR2x1 1
  XNOR2x1 2
  BUFx6f 1
}

# occupied sites of each row, from the cells already placed and the
# placement blockages
proc spare_occupancy {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] $row {}]
  }
  set shapes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      # two microns kept clear of a macro's edge for its pins
      lappend shapes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
        [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
    } else {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {y item} $rows {
    lassign $item x0 x1 row used
    set height [[$row getSite] getHeight]
    foreach shape $shapes {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sy1 <= $y || $sy0 >= $y + $height || $sx1 <= $x0 || $sx0 >= $x1} continue
      lappend used [list $sx0 $sx1]
    }
    dict set rows $y [list $x0 $x1 $row $used]
  }
  return $rows
}

# the free start nearest to x in one row for a run of width w, snapped to
# sites; empty if none
proc spare_fit {item x w} {
  lassign $item x0 x1 row used
  set site [[$row getSite] getWidth]
  set best ""
  set gaps {}
  set start $x0
  foreach span [lsort -integer -index 0 $used] {
    lassign $span u0 u1
    if {$u0 > $start} {
      lappend gaps [list $start $u0]
    }
    set start [expr {max($start, $u1)}]
  }
  if {$start < $x1} {
    lappend gaps [list $start $x1]
  }
  foreach gap $gaps {
    lassign $gap g0 g1
    set g0 [expr {$x0 + (($g0 - $x0 + $site - 1) / $site) * $site}]
    if {$g1 - $g0 < $w} continue
    set want [expr {$x0 + (($x - $w / 2 - $x0) / $site) * $site}]
    set at [expr {min(max($want, $g0), $g1 - $w)}]
    set at [expr {$x0 + (($at - $x0) / $site) * $site}]
    if {$at < $g0} {
      set at [expr {$at + $site}]
    }
    if {$at + $w > $g1} continue
    if {$best eq "" || abs($at + $w / 2 - $x) < abs($best + $w / 2 - $x)} {
      set best $at
    }
  }
  return $best
}

# one group named NAME centred near (x, y) in um, in threshold VT; the flop
# is clocked by CLOCK_NET when one is given. Returns the cells placed.
proc spare_group {name x y vt clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]

  set masters {}
  foreach {type count} $::spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend masters [list [string tolower $type]_$k ${type}_ASAP7_75t_$vt]
    }
  }
  if {$clock_net ne ""} {
    lappend masters [list flop_0 SDFHx1_ASAP7_75t_$vt]
  }
  set masters [linsert $masters 0 [list tie TIELOx1_ASAP7_75t_$vt]]

  set width 0
  foreach item $masters {
    set master [$db findMaster [lindex $item 1]]
    if {$master eq "NULL"} {
      error "spare cells: no master [lindex $item 1]"
    }
    incr width [$master getWidth]
  }

  # the nearest row with room, by distance from y
  if {![info exists ::spare_rows]} {
    set ::spare_rows [spare_occupancy $block]
  }
  set choices {}
  dict for {row_y item} $::spare_rows {
    lappend choices [list [expr {abs($row_y - $y)}] $row_y]
  }
  set placed ""
  foreach choice [lsort -integer -index 0 $choices] {
    set row_y [lindex $choice 1]
    set item [dict get $::spare_rows $row_y]
    set at [spare_fit $item $x $width]
    if {$at ne ""} {
      set placed [list $row_y $at]
      break
    }
  }
  if {$placed eq ""} {
    error "spare cells: no room for group $name near ($x, $y)"
  }
  lassign $placed row_y at
  lassign [dict get $::spare_rows $row_y] x0 x1 row used
  lappend used [list $at [expr {$at + $width}]]
  dict set ::spare_rows $row_y [list $x0 $x1 $row $used]

  # cells left to right, fixed in the row's orientation
  set low [odb::dbNet_create $block spare_${name}_low]
  set cells {}
  foreach item $masters {
    lassign $item suffix master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    $inst setOrient [$row getOrient]
    $inst setLocation $at $row_y
    $inst setPlacementStatus LOCKED
    incr at [$master getWidth]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$suffix eq "tie"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
    }
    if {$suffix ne "flop_0"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return $cells
}
