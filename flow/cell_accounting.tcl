# synthesized masters by name
set cells [info exists ::env(REPORT_FILE)]
if {$cells} {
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
}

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
if {$cells} {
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
}

# nets by class, for the wire length; the pins at the far side of buffers,
# inverters and hold buffers count as a net's ends, as in a hold chain
proc pin_kind {term} {
  if {[is_bterm $term]} {
    set name [$term getName]
    if {[regexp {^scan_out} $name]} {
      return "scan in"
    }
    if {[regexp {^(north|south|east|west)_} $name]} {
      return "mesh port"
    }
    return port
  }
  set inst [$term getInst]
  set mterm [$term getMTerm]
  set pin [$mterm getName]
  if {[$mterm getSigType] eq "CLOCK"} {
    return clock
  }
  if {[[$inst getMaster] isBlock]} {
    return [partition_kind $pin]
  }
  if {[regexp {DFF|SDF|ICG} [[$inst getMaster] getName]]} {
    if {$pin eq "SE"} {
      return "scan enable"
    }
    if {$pin eq "SI"} {
      return "scan in"
    }
  }
  return logic
}

proc partition_kind {pin} {
  switch -regexp -matchvar match -- $pin {
    {^scan_en} { return "scan enable" }
    {^scan_in} { return "scan in" }
    {^spike_rst_n} { return reset }
    {^(up|down|core|cfg)_} { return "partition [lindex $match 1]" }
  }
  return "partition other"
}

# kinds of the ends that a net reaches
proc load_kinds {net} {
  if {[dict exists $::load_memo $net]} {
    return [dict get $::load_memo $net]
  }
  dict set ::load_memo $net {}
  set kinds [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set next [hold_output_net $inst]
      if {$next ne ""} {
        foreach kind [load_kinds $next] {
          dict set kinds $kind 1
        }
        continue
      }
    }
    dict set kinds [pin_kind $iterm] 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set kinds [pin_kind $bterm] 1
    }
  }
  set kinds [lsort [dict keys $kinds]]
  dict set ::load_memo $net $kinds
  return $kinds
}

# the driver that a net comes from, back through buffers and inverters
proc origin_of {net} {
  set depth 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || [is_bterm $driver] || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [hold_input_net [$driver getInst]]
    if {$net eq "" || [incr depth] > 1000} {
      return $driver
    }
  }
}

proc module_of {inst} {
  set name [$inst getName]
  set top [lindex [split $name /] 0]
  if {$top eq $name} {
    return "(top level)"
  }
  regsub {[0-9]+$} $top {*} top
  return $top
}

proc only {kinds pattern} {
  if {![llength $kinds]} {
    return 0
  }
  foreach kind $kinds {
    if {![string match $pattern $kind]} {
      return 0
    }
  }
  return 1
}

# the part of a row that holds a cell: one of its queues, their credit
# returns, or the arbiter and the row's own registers and select
proc row_part {inst} {
  set path [split [$inst getName] /]
  if {[llength $path] > 2 && [regexp {u_(queue|credit)$} [lindex $path 1] -> part]} {
    return "[lindex $path 0]/[lindex $path 1]"
  }
  return "[lindex $path 0] row"
}

proc load_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set next [hold_output_net $inst]
    if {[is_repeater $inst] && $next ne ""} {
      lappend insts {*}[load_insts $next]
    } else {
      lappend insts $inst
    }
  }
  return $insts
}

proc row_detail {net origin} {
  set from [row_part $origin]
  if {[string match *u_credit $from]} {
    return "credit returns"
  }
  if {![string match *u_queue $from]} {
    return "arbiter and row registers"
  }
  foreach inst [load_insts $net] {
    if {[row_part $inst] ne $from} {
      return "queue outputs to the row"
    }
  }
  return "inside a queue"
}

proc classify_net {net} {
  set loads [load_kinds $net]
  set origin [origin_of $net]
  set driver [driver_of $net]

  set origin_kind logic
  set origin_name ""
  if {$origin ne ""} {
    if {[is_bterm $origin]} {
      set origin_name [$origin getName]
      set origin_kind [pin_kind $origin]
      if {[regexp {(rst_n|resetn)$} $origin_name]} {
        set origin_kind reset
      }
    } elseif {[[[$origin getInst] getMaster] isBlock]} {
      set origin_kind [partition_kind [[$origin getMTerm] getName]]
    } elseif {[regexp {reset_sync} [[$origin getInst] getName]]} {
      set origin_kind reset
    } elseif {[regexp {^TIE} [[[$origin getInst] getMaster] getName]]} {
      set origin_kind tie
    }
  }
  regsub {\[[0-9]+\]$} $origin_name {} origin_port

  if {[$net getSigType] eq "CLOCK" || "clock" in $loads} {
    if {$origin_port ne ""} {
      return [list clock $origin_port]
    }
    if {$origin ne "" && [regexp {^ICG} [[[$origin getInst] getMaster] getName]]} {
      return [list clock "gated"]
    }
    return [list clock "other"]
  }
  if {[only $loads "scan enable"]} {
    return [list scan_enable ""]
  }
  if {$origin_kind eq "reset" || [only $loads reset]} {
    return [list reset ""]
  }
  if {$driver ne "" && ![is_bterm $driver] && [regexp {(^|/)hold[0-9]+$} [[$driver getInst] getName]]} {
    return [list hold ""]
  }
  if {[only $loads "scan in"]} {
    return [list scan_chain ""]
  }
  if {$origin_kind eq "mesh port"} {
    return [list mesh_port inputs]
  }
  if {[only $loads "mesh port"]} {
    return [list mesh_port outputs]
  }
  if {[string match "partition *" $origin_kind]} {
    return [list partition [lindex $origin_kind 1]]
  }
  if {[only $loads "partition *"]} {
    return [list partition [lindex [lindex $loads 0] 1]]
  }
  if {$origin_kind eq "port" || [only $loads port]} {
    return [list port ""]
  }
  if {$origin_kind eq "tie"} {
    return [list logic "tie cells"]
  }
  if {$origin eq ""} {
    return [list logic "(no driver)"]
  }
  set module [module_of [$origin getInst]]
  if {[string match u_row* $module]} {
    return [list row_queue [row_detail $net [$origin getInst]]]
  }
  return [list logic $module]
}

if {[info exists ::env(NET_REPORT_FILE)]} {
  set load_memo [dict create]
  set file [open $::env(NET_REPORT_FILE) w]
  puts $file "net\tclass\tdetail"
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lassign [classify_net $net] class detail
    puts $file "[$net getName]\t$class\t$detail"
    incr count
  }
  close $file

  if {!$count} {
    puts "FAIL: no signal net in $::env(ODB_FILE)"
    exit 1
  }
  puts "net accounting: $count nets of $::env(ODB_FILE)"
}
