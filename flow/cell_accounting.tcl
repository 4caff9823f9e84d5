# synthesized masters by name
read_db $::env(SYNTH_ODB_FILE)
set synthesized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set synthesized [$inst getName] [[$inst getMaster] getName]
}
if {![dict size $synthesized]} {
  puts "FAIL: no instance in $::env(SYNTH_ODB_FILE)"
  exit 1
}
ord::clear

read_db $::env(ODB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc vt_of {master} {
  if {[$master isBlock]} {
    return partition
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    error "cell accounting: no threshold in the name of [$master getName]"
  }
  dict get {L LVT R RVT SL SLVT} $suffix
}

# the size in the cell's name, xp33 = 0.33, x1p5 = 1.5, x6p67DC = 6.67; a
# cell without one is sized by its area
proc drive_of {master} {
  if {[regexp {x(p?)([0-9]+)(?:p([0-9]+))?[A-Za-z]*_ASAP7_75t_} [$master getName] -> fraction whole part]} {
    if {$fraction ne ""} {
      return "0.$whole"
    }
    if {$part ne ""} {
      return "$whole.$part"
    }
    return $whole
  }
  area_of $master
}

proc vt_letter {name} {
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix
  return $suffix
}

# chain tracing as in hold_buffers.tcl
proc is_bterm {term} {
  string match "*BTerm*" [$term getTypeName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc group_of {term} {
  if {[is_bterm $term]} {
    regsub {\[[0-9]+\]$} [$term getName] {} name
    regsub {[0-9]+$} $name {} name
    return "port $name"
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    regsub {\[[0-9]+\]$} [[$term getMTerm] getName] {} pin
    return "partition [$master getName]/$pin"
  }
  set name [$inst getName]
  set top [lindex [split $name /] 0]
  if {$top eq $name} {
    set top "(top level)"
  }
  set kind logic
  if {[regexp {DFF|SDF|ICG} [$master getName]]} {
    set kind "register [[$term getMTerm] getName]"
  }
  return "$top $kind"
}

proc kind_of {group} {
  if {[string match "port *" $group]} {
    return port
  }
  if {[string match "partition *" $group]} {
    return "partition pin"
  }
  if {[regexp {register (\S+)$} $group -> pin]} {
    return "register $pin"
  }
  return logic
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc hold_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc hold_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# a chain's class is its start kind and the set of its end kinds; ends of
# mixed kinds make it other
proc hold_class {inst} {
  set current $inst
  set depth 0
  while 1 {
    set net [hold_input_net $current]
    if {$net eq ""} {
      set start "(no driver)"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set start "(no driver)"
      break
    }
    if {![is_bterm $driver] && [is_repeater [$driver getInst]]} {
      set current [$driver getInst]
      if {[incr depth] > 1000} {
        error "cell accounting: a loop of buffers at [$inst getName]"
      }
      continue
    }
    set start [group_of $driver]
    break
  }

  set ends {}
  set queue [list $inst]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue one]
    if {[dict exists $visited [$one getName]]} continue
    dict set visited [$one getName] 1
    set net [hold_output_net $one]
    if {$net eq ""} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_repeater [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        dict set ends [group_of $iterm] 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends [group_of $bterm] 1
      }
    }
  }

  set start_kind [kind_of $start]
  set end_kinds [lsort -unique [lmap group [dict keys $ends] {kind_of $group}]]
  set registers_only [expr {[llength $end_kinds] > 0}]
  foreach kind $end_kinds {
    if {![string match "register *" $kind]} {
      set registers_only 0
    }
  }
  if {$start_kind eq "port" && [regexp {^port (north|south|east|west)_} $start] && $registers_only} {
    return "mesh input port -> register"
  }
  if {$start_kind eq "partition pin" && $end_kinds eq [list "register D"]} {
    return "partition pin -> register D"
  }
  if {[string match "register *" $start_kind] && $end_kinds eq [list "register SI"]} {
    return "register -> register SI"
  }
  if {$start_kind eq "partition pin" && $end_kinds eq [list "register SI"]} {
    return "partition pin -> register SI"
  }
  if {$start_kind eq "partition pin" && $end_kinds eq [list port]} {
    return "partition pin -> top output port"
  }
  if {$start_kind eq "port" && $end_kinds eq [list "partition pin"]} {
    return "top input port -> partition pin"
  }
  if {$start_kind eq "logic" && $end_kinds eq [list "register D"]} {
    return "logic -> register D"
  }
  if {![llength $end_kinds]} {
    set end_kinds [list "(no end)"]
  }
  return "other: $start_kind -> [join $end_kinds {, }]"
}

# classes by origin
set repair_patterns {rebuffer split load_slew max_length max_cap wire gate_clone remap input output}

# a flop's scan twin from the floorplan's scan swap counts as its synthesized
# master, so that a resize is measured against the twin
proc reference_master {name} {
  if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} $name -> edge size suffix]} {
    return SDF${edge}${size}_$suffix
  }
  return $name
}

proc classify {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  # the repair names a cell that it inserts in a module under the module's path
  set leaf [lindex [split $name /] end]

  if {[$master isBlock]} {
    return [list partition ""]
  }
  foreach prefix {FILLER_ TAP_ PHY_EDGE_ROW_} {
    if {[string match ${prefix}* $name]} {
      return [list physical [string trimright $prefix _]]
    }
  }
  if {[regexp {^(TIEHI|TIELO)} $master_name -> tie]} {
    return [list tie $tie]
  }

  if {[dict exists $::synthesized $name]} {
    set original [dict get $::synthesized $name]
    set reference [reference_master $original]
    if {$master_name eq $original} {
      return [list synthesized "as synthesized"]
    }
    if {$master_name eq $reference} {
      return [list synthesized "scan twin"]
    }
    set before [$::db findMaster $reference]
    if {$before eq "NULL"} {
      error "cell accounting: $name was synthesized as $original, which is in no library"
    }
    set change [expr {[drive_of $master] - [drive_of $before]}]
    if {$change > 1e-9} {
      set direction upsized
    } elseif {$change < -1e-9} {
      set direction downsized
    } else {
      set direction "same size"
    }
    return [list resized "$direction [vt_letter $reference]->[vt_letter $master_name]"]
  }

  if {[regexp {^hold[0-9]+$} $leaf]} {
    return [list hold [hold_class $inst]]
  }
  foreach prefix {clkbuf_leaf_ clkbuf_ clkload delaybuf_} {
    if {[string match ${prefix}* $leaf]} {
      return [list clock_tree ${prefix}*]
    }
  }
  if {[string match pin_buffer_* $name]} {
    return [list pin_buffer ""]
  }
  if {[string match port_buffer_* $name]} {
    return [list port_buffer ""]
  }
  if {[string match scan_en_tree_* $name]} {
    return [list scan_enable_tree ""]
  }
  if {[string match tree_* $name]} {
    return [list broadcast_tree ""]
  }
  if {[regexp {^reset_tree(_[01])*$} $name] || $name eq "reset_top_branch"} {
    return [list reset_tree ""]
  }
  foreach pattern $::repair_patterns {
    if {[regexp "^${pattern}\[0-9\]+\$" $leaf]} {
      return [list repair ${pattern}*]
    }
  }

  regsub -all {[0-9]+} $leaf * pattern
  return [list rest $pattern]
}

# one line an instance
set file [open $::env(REPORT_FILE) w]
puts $file "instance\tmaster\tarea_um2\tvt\tclass\tdetail"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [classify $inst] class detail
  puts $file [format "%s\t%s\t%.6f\t%s\t%s\t%s" [$inst getName] [$master getName] [area_of $master] \
    [vt_of $master] $class $detail]
  incr count
}
close $file

if {!$count} {
  puts "FAIL: no instance in $::env(ODB_FILE)"
  exit 1
}
puts "cell accounting: $count instances of $::env(ODB_FILE)"
