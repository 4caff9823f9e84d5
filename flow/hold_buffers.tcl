# Counts the hold buffers of a database by where their paths start and end.
# A hold buffer is a cell that the repair named hold<N>. Each is traced back
# through buffers and inverters to the first driver that is neither (its
# start) and forward through them to the pins that are not (its ends); starts
# and ends
# are grouped by port name, by partition pin, or by the first level of the
# register's hierarchy. Inputs: ODB_FILE. Prints one line a group, then the
# total, and fails if the database holds no hold buffer. With LIB_FILES,
# SDC_FILE and SPEF_FILE it also times each chain's ends (the pins that its
# hold buffers drive, through hold buffers only) and prints the spread of each
# chain's least hold slack.
set timed [expr {[info exists ::env(LIB_FILES)] && [info exists ::env(SDC_FILE)] && [info exists ::env(SPEF_FILE)]}]
if {$timed} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ODB_FILE)
if {$timed} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
}
set block [ord::get_db_block]

proc is_bterm {term} {
  string match "*BTerm*" [$term getTypeName]
}

proc is_hold {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

# buffers and inverters are passed through, so that a chain's start and ends
# are the ports, partition pins and registers that the path joins
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the group of a pin that is not a hold buffer's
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

# the kind of a group: port, partition pin, register pin or other logic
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

set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
if {![llength $holds]} {
  puts "FAIL: no hold buffer in $::env(ODB_FILE)"
  exit 1
}

# the start of each hold buffer's chain
set counts {}
set kinds {}
set examples {}
foreach inst $holds {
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
        puts "FAIL: a loop of hold buffers at [$inst getName]"
        exit 1
      }
      continue
    }
    set start [group_of $driver]
    break
  }
  # the ends of this buffer's output, through further hold buffers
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
  set end_names [lsort [dict keys $ends]]
  if {[llength $end_names] > 2} {
    set end_names [concat [lrange $end_names 0 1] "and [expr {[llength $end_names] - 2}] more"]
  }
  set key "$start -> [join $end_names {, }]"
  dict incr counts $key
  if {![dict exists $examples $key]} {
    dict set examples $key [$inst getName]
  }
  dict incr kinds "[kind_of $start] -> [lsort -unique [lmap name [dict keys $ends] {kind_of $name}]]"
}

puts [format "%6s  %s" buffers "start -> ends (one of the buffers)"]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%6d  %s (%s)" $count $key [dict get $examples $key]]
}
puts ""
puts [format "%6s  %s" buffers "start kind -> end kinds"]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "%6d  %s" $count $key]
}
puts "hold buffers: [llength $holds] in all"

if {$timed} {
  # a chain starts at a hold buffer that no hold buffer drives
  set least {}
  foreach inst $holds {
    set net [hold_input_net $inst]
    if {$net eq ""} continue
    set driver [driver_of $net]
    if {$driver ne "" && ![is_bterm $driver] && [is_hold [$driver getInst]]} continue
    set ends {}
    set queue [list $inst]
    set visited [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue one]
      if {[dict exists $visited [$one getName]]} continue
      dict set visited [$one getName] 1
      set out [hold_output_net $one]
      if {$out eq ""} continue
      foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
          lappend queue [$iterm getInst]
        } else {
          set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {[llength $pin]} {
            lappend ends $pin
          }
        }
      }
    }
    if {![llength $ends]} continue
    set worst ""
    foreach path [find_timing_paths -to $ends -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      lappend least $worst
    }
  }
  if {![llength $least]} {
    puts "FAIL: no chain of hold buffers reaches a timed end"
    exit 1
  }
  set least [lsort -real $least]
  set count [llength $least]
  set over 0
  foreach slack $least {
    if {$slack > 45} {
      incr over
    }
  }
  puts [format "hold chains: %d timed; least hold slack of a chain: lowest %.1f ps, 10%% under %.1f, median %.1f, 90%% under %.1f; %d over 45 ps" \
    $count [lindex $least 0] [lindex $least [expr {$count / 10}]] [lindex $least [expr {$count / 2}]] \
    [lindex $least [expr {$count * 9 / 10}]] $over]
}
