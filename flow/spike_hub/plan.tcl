# the top's geometry in database units, derived from the partition outline:
# columns on the m5 track and site grid, rows of partitions on the row grid,
# and the south strip as tall as the keep-out, a tenth of the die height
proc hub_plan {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the rows' site once they exist; later stages of the flow drop PLACE_SITE
  set rows [$block getRows]
  if {[llength $rows]} {
    set site [[lindex $rows 0] getSite]
  } else {
    foreach lib [$db getLibs] {
      set site [$lib findSite $::env(PLACE_SITE)]
      if {$site ne "NULL"} break
    }
  }
  set site_width [$site getWidth]
  set row [$site getHeight]
  set pitch [[[$db getTech] findLayer M5] getPitch]
  set a $site_width
  set b $pitch
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set step [expr {$site_width * $pitch / $a}]

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getName]
      set master [$inst getMaster]
    }
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] != 8} {
    error "hub plan: expected eight partitions, found [llength $slices]"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  if {$width % $site_width || $height % $row} {
    error "hub plan: partition [$master getName] is off the grid ($width x $height)"
  }

  # columns: the pitch of partition and channel is the largest on the grid that
  # keeps the channel within its width
  set channel [expr {round($::env(HUB_CHANNEL) * $dbu)}]
  set margin [expr {round($::env(HUB_MARGIN) * $dbu)}]
  set column [expr {($width + $channel) / $step * $step}]
  set channel_x [expr {$column - $width}]
  set margin_x [expr {round(double($margin) / $step) * $step}]
  set die_width [expr {2 * $margin_x + 4 * $width + 3 * $channel_x}]

  # rows: D = 2H + channel + margin + D/10, rounded up to whole rows
  set channel_y [expr {$channel / $row * $row}]
  set margin_y [expr {round(double($margin) / $row) * $row}]
  set share $::env(HUB_KEEPOUT_SHARE)
  set fixed [expr {2 * $height + $channel_y + $margin_y}]
  set die_rows [expr {int(ceil($fixed / (1.0 - $share) / $row - 1e-9))}]
  set die_height [expr {$die_rows * $row}]
  set strip [expr {$die_height - $fixed}]

  # the partition's pins sit inside its m5 blockage, so the top reaches them
  # only by a via up to an m6 track; each row is lowered by the least amount
  # that brings an m6 track close to the middle of every pin, once the tracks exist
  set south_y $strip
  set north_y [expr {$strip + $height + $channel_y}]
  set grid [$block findTrackGrid [[$db getTech] findLayer M6]]
  if {$grid ne "NULL"} {
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
    set extents {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set extents [list [$box yMin] [$box yMax]] 1
        }
      }
    }
    set south_y [expr {$south_y - [row_shift [dict keys $extents] $south_y $height R0 $track_origin $track_step]}]
    set north_y [expr {$north_y - [row_shift [dict keys $extents] $north_y $height MX $track_origin $track_step]}]
    set strip $south_y
  }

  # the core pins of the southeast partition must clear the keep-out, or they
  # are shut in by its routing blockage; the columns move west by whole steps
  # until they do, and the east margin grows by as much as the west one shrinks
  set core_high 0
  foreach mterm [$master getMTerms] {
    if {![string match core_* [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set core_high [expr {max($core_high, [$box xMax])}]
      }
    }
  }
  set clearance [expr {round($::env(HUB_KEEPOUT_CLEARANCE) * $dbu)}]
  set limit [expr {$die_width - $strip - $clearance - $core_high}]
  set west_margin $margin_x
  while {$west_margin + 3 * $column > $limit} {
    incr west_margin [expr {-$step}]
  }
  set east_margin [expr {2 * $margin_x - $west_margin}]

  set slots {}
  set index 0
  foreach name $slices {
    set column_index [expr {$index % 4}]
    set x [expr {$west_margin + $column_index * $column}]
    if {$index < 4} {
      set y $south_y
      set orientation $::env(HUB_SOUTH_ORIENTATION)
      set side south
    } else {
      set y $north_y
      set orientation $::env(HUB_NORTH_ORIENTATION)
      set side north
    }
    dict set slots $name [list $x $y $orientation $side]
    incr index
  }

  dict create dbu $dbu site $site_width row $row step $step master $master \
    width $width height $height column $column \
    channel_x $channel_x channel_y $channel_y margin_x $margin_x margin_y $margin_y \
    west_margin $west_margin east_margin $east_margin \
    die_width $die_width die_height $die_height strip $strip keepout $strip \
    centre_x [expr {$west_margin + 2 * $width + $channel_x + $channel_x / 2}] \
    centre_y [expr {($south_y + $height + $north_y) / 2}] \
    slots $slots
}

proc hub_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# shift down, under one track step, that puts the nearest m6 track closest to
# the middle of the pins; ties go to the smaller shift
proc row_shift {extents y height orientation origin step} {
  set best ""
  for {set shift 0} {$shift < $step} {incr shift} {
    set worst 0
    foreach extent $extents {
      lassign $extent low high
      if {$orientation eq "MX"} {
        lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
      }
      set low [expr {$y - $shift + $low}]
      set high [expr {$y - $shift + $high}]
      set middle [expr {($low + $high) / 2.0}]
      set track [expr {$origin + round(($middle - $origin) / double($step)) * $step}]
      set worst [expr {max($worst, abs($track - $middle))}]
    }
    if {$best eq "" || $worst < $best} {
      set best $worst
      set best_shift $shift
    }
  }
  return $best_shift
}
