# the grid's m1 to m2 via arrays come within 30 nm, corner to corner, of v1
# cuts drawn inside some cells (flops, clock gates, latches), which the rule
# deck flags and the router cannot see. Such a cell, and any cell whose pin
# the arrays' v1 keep-out shuts in, moves to the nearest
# free room in its row, at most 40 sites away. Where there is none, the array
# is removed if its rail keeps another array, else it loses the cuts that
# meet the cell's.
set table [file join $::env(RESULTS_DIR) cell_cuts.tcl]
if {![file exists $table]} {
  exec $::env(PYTHON_EXE) [file join [file dirname [info script]] cell_cuts.py] --output $table \
    {*}[glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds]
}
source $table
set ::grid_cell_cuts $cell_cuts

set block [ord::get_db_block]
set ::clearance [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
set ::bucket [expr {[$block getDbUnitsPerMicron]}]

# grid cuts by micron square
set ::grid_cuts [dict create]
set ::rail_arrays [dict create]
set ::array_boxes [dict create]
set arrays 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M1"} continue
      incr arrays
      lassign [$box getViaXY] x y
      dict lappend ::rail_arrays "[$net getName] $y" [list $x $box]
      foreach bx [list [expr {[$box xMin] / $::bucket}] [expr {[$box xMax] / $::bucket}]] {
        dict lappend ::array_boxes "$bx [expr {$y / $::bucket}]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getName] ne "V1"} continue
        set rect [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
        dict lappend ::grid_cuts "[expr {[lindex $rect 0] / $::bucket}] [expr {[lindex $rect 1] / $::bucket}]" [list $box $rect]
      }
    }
  }
}

proc corner_conflict {a b clearance} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  expr {$dx >= 0 && $dy >= 0 && $dx * $dx + $dy * $dy < $::clearance * $::clearance}
}

# cuts of a cell at a given place
proc placed_cuts {cuts transform_orient x y width height} {
  switch $transform_orient {
    R0 { set sx 1; set sy 1; set ox $x; set oy $y }
    MX { set sx 1; set sy -1; set ox $x; set oy [expr {$y + $height}] }
    MY { set sx -1; set sy 1; set ox [expr {$x + $width}]; set oy $y }
    R180 { set sx -1; set sy -1; set ox [expr {$x + $width}]; set oy [expr {$y + $height}] }
    default { error "grid cut clearance: a cell is placed $transform_orient" }
  }
  set placed {}
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    set xa [expr {$ox + $sx * $x0}]
    set xb [expr {$ox + $sx * $x1}]
    set ya [expr {$oy + $sy * $y0}]
    set yb [expr {$oy + $sy * $y1}]
    lappend placed [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
  }
  return $placed
}

# grid arrays that a cell's cuts would meet
proc conflicts {placed} {
  set found {}
  foreach rect $placed {
    set bx [expr {[lindex $rect 0] / $::bucket}]
    set by [expr {[lindex $rect 1] / $::bucket}]
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        set key "[expr {$bx + $i}] [expr {$by + $j}]"
        if {![dict exists $::grid_cuts $key]} continue
        foreach entry [dict get $::grid_cuts $key] {
          lassign $entry box grid_rect
          if {[corner_conflict $grid_rect $rect $::clearance]} {
            lappend found $box
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# occupied spans of each row
set ::rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set ::row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# m1 shapes of a cell's signal pins, one list a pin
proc pin_shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $shapes]} {
      lappend pins $shapes
    }
  }
  return $pins
}

# a pin is shut in when every one of its shapes meets an array's keep-out
proc pins_reachable {pins orient x y width height} {
  foreach shapes $pins {
    set open 0
    foreach rect [placed_cuts $shapes $orient $x $y $width $height] {
      lassign $rect x0 y0 x1 y1
      set hit 0
      set bx [expr {$x0 / $::bucket}]
      set by [expr {$y0 / $::bucket}]
      foreach i {-1 0 1} {
        foreach j {-1 0 1} {
          set key "[expr {$bx + $i}] [expr {$by + $j}]"
          if {![dict exists $::array_boxes $key]} continue
          foreach box [dict get $::array_boxes $key] {
            lassign $box ax0 ay0 ax1 ay1
            if {$x0 < $ax1 + $::clearance && $x1 > $ax0 - $::clearance && \
                $y0 < $ay1 + $::clearance && $y1 > $ay0 - $::clearance} {
              set hit 1
            }
          }
        }
      }
      if {!$hit} {
        set open 1
        break
      }
    }
    if {!$open} {
      return 0
    }
  }
  return 1
}

proc free_span {row low high self} {
  set inside 0
  if {[dict exists $::row_spans $row]} {
    foreach span [dict get $::row_spans $row] {
      if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [dict get $::rows $row] {
    lassign $span x0 x1 other
    if {$other ne $self && $x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set cells_moved 0
set arrays_doomed [dict create]
set pins_shut 0
set pins_stuck 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  set cuts {}
  if {[dict exists $cell_cuts [$master getName]]} {
    set cuts [dict get $cell_cuts [$master getName]]
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set hits [conflicts [placed_cuts $cuts $orient $x $y $width $height]]
  set pins [pin_shapes $master]
  set reachable [pins_reachable $pins $orient $x $y $width $height]
  if {![llength $hits] && $reachable} continue
  if {!$reachable} {
    incr pins_shut
  }

  set row [[$inst getBBox] yMin]
  set done 0
  set steps {}
  for {set step 1} {$step <= 40} {incr step} {
    lappend steps $step [expr {-$step}]
  }
  foreach step $steps {
    set new_x [expr {$x + $step * $site}]
    if {![free_span $row $new_x [expr {$new_x + $width}] $inst]} continue
    if {[llength [conflicts [placed_cuts $cuts $orient $new_x $y $width $height]]]} continue
    if {![pins_reachable $pins $orient $new_x $y $width $height]} continue
    $inst setLocation $new_x $y
    set spans {}
    foreach span [dict get $::rows $row] {
      if {[lindex $span 2] eq $inst} {
        lappend spans [list $new_x [expr {$new_x + $width}] $inst]
      } else {
        lappend spans $span
      }
    }
    dict set ::rows $row $spans
    incr cells_moved
    set done 1
    break
  }
  if {!$done} {
    foreach box $hits {
      dict set arrays_doomed $box [$inst getName]
    }
    if {!$reachable} {
      puts "grid cut clearance: [$inst getName] keeps a pin shut in, with no free room nearby"
      incr pins_stuck
    }
  }
}

# an array goes only where its rail keeps another one, and, where
# GRID_ARRAY_REACH is set (um), only where every point of the rail stays
# within that reach of a remaining array; else it is narrowed. At the top,
# three arrays of one ground strap in the central channel went, and the
# rails' ends there lay 9 um of m1 from the next array, which put a local
# drop of 2.1% on the cells beside them.
proc rail_reach {span xs} {
  set xs [lsort -integer $xs]
  set reach [expr {max([lindex $xs 0] - [lindex $span 0], [lindex $span 1] - [lindex $xs end])}]
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set reach [expr {max($reach, ($b - $a) / 2)}]
  }
  return $reach
}
set reach_limit [expr {[info exists ::env(GRID_ARRAY_REACH)] && $::env(GRID_ARRAY_REACH) ne "" ?
  round($::env(GRID_ARRAY_REACH) * [$block getDbUnitsPerMicron]) : ""}]
set rails [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M1" || [$box dx] < [$box dy]} continue
      dict lappend rails "[$net getName] [expr {([$box yMin] + [$box yMax]) / 2}]" [list [$box xMin] [$box xMax]]
    }
  }
}
set arrays_removed 0
set arrays_thinned {}
foreach box [dict keys $arrays_doomed] {
  set net [[$box getSWire] getNet]
  lassign [$box getViaXY] x y
  set key "[$net getName] $y"
  set span {}
  if {[dict exists $rails $key]} {
    foreach rail [dict get $rails $key] {
      if {[lindex $rail 0] <= $x && $x <= [lindex $rail 1]} {
        set span $rail
      }
    }
  }
  set others 0
  set other_xs {}
  if {[llength $span]} {
    foreach entry [dict get $::rail_arrays $key] {
      lassign $entry other_x other
      if {$other ne $box && [lindex $span 0] <= $other_x && $other_x <= [lindex $span 1]} {
        incr others
        lappend other_xs $other_x
      }
    }
  }
  if {$others && $reach_limit ne "" && [rail_reach $span $other_xs] > $reach_limit} {
    puts [format "grid cut clearance: the array at (%.3f, %.3f) stays, narrowed, since its rail would reach %.1f um from the next array" \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[rail_reach $span $other_xs] / 1000.0}]]
    set others 0
  }
  if {$others} {
    set remaining {}
    foreach entry [dict get $::rail_arrays $key] {
      if {[lindex $entry 1] ne $box} {
        lappend remaining $entry
      }
    }
    dict set ::rail_arrays $key $remaining
    odb::dbSBox_destroy $box
    incr arrays_removed
  } else {
    lappend arrays_thinned $box
  }
}

# the cuts of a rail's last array that meet no cell's cut, as one narrower array
proc cell_cut_rects {box} {
  set placed {}
  set block [ord::get_db_block]
  set area [$box getBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $::grid_cell_cuts [$master getName]]} continue
    set bbox [$inst getBBox]
    if {[$bbox xMax] < [$area xMin] - 200 || [$bbox xMin] > [$area xMax] + 200} continue
    if {[$bbox yMax] < [$area yMin] - 200 || [$bbox yMin] > [$area yMax] + 200} continue
    lassign [$inst getLocation] x y
    lappend placed {*}[placed_cuts [dict get $::grid_cell_cuts [$master getName]] [$inst getOrient] $x $y \
      [$master getWidth] [$master getHeight]]
  }
  return $placed
}

set arrays_narrowed 0
set arrays_kept 0
foreach box $arrays_thinned {
  set via [$box getBlockVia]
  set params [$via getViaParams]
  lassign [$box getViaXY] x y
  set columns [$params getNumCutCols]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set placed [cell_cut_rects $box]
  set clear {}
  for {set column 0} {$column < $columns} {incr column} {
    set centre [expr {$x + round(($column - ($columns - 1) / 2.0) * $pitch)}]
    set half [expr {[$params getXCutSize] / 2}]
    set half_y [expr {[$params getYCutSize] / 2}]
    set cut [list [expr {$centre - $half}] [expr {$y - $half_y}] [expr {$centre + $half}] [expr {$y + $half_y}]]
    set free 1
    foreach rect $placed {
      if {[corner_conflict $cut $rect $::clearance]} {
        set free 0
      }
    }
    lappend clear $free
  }

  # the longest run of free cuts
  set best_first -1
  set best_count 0
  set first -1
  for {set column 0} {$column <= $columns} {incr column} {
    if {$column < $columns && [lindex $clear $column]} {
      if {$first < 0} {
        set first $column
      }
    } elseif {$first >= 0} {
      if {$column - $first > $best_count} {
        set best_first $first
        set best_count [expr {$column - $first}]
      }
      set first -1
    }
  }
  if {!$best_count || $best_count == $columns} {
    puts "grid cut clearance: the array at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) is its rail's last and keeps its cuts"
    incr arrays_kept
    continue
  }

  set name "[$via getName]_keep${best_count}"
  set narrow [$block findVia $name]
  if {$narrow eq "NULL"} {
    set narrow [odb::dbVia_create $block $name]
    $narrow setViaGenerateRule [$via getViaGenerateRule]
    $params setNumCutCols $best_count
    $narrow setViaParams $params
  }
  set centre [expr {$x + round(($best_first + ($best_count - 1) / 2.0 - ($columns - 1) / 2.0) * $pitch)}]
  set swire [$box getSWire]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $narrow $centre $y STRIPE
  incr arrays_narrowed
}
puts "grid cut clearance: $pins_shut cells with a pin shut in by the arrays' keep-out ($pins_stuck left so), $cells_moved cells moved along their rows, $arrays_removed of $arrays m1 to m2 via arrays removed, $arrays_narrowed narrowed, $arrays_kept left whole"
