set mode $::env(MODE)
set corner $::env(CORNER)

proc session_failed {reason} {
  global failures mode corner
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "boundary $mode $corner: FAIL, $reason"
  exit 1
}
set session_title "partition boundary of $::env(TOP_DESIGN), mode $mode, $corner corner"
source [file join [file dirname [info script]] flat_session.tcl]

# budgets, contract driver and load of every partition port, as the
# partition's own constraints of this mode set them
set budgets {}
set clock_ports {}
set uncertainty {}
if {![file readable $::env(BUDGET_FILE)]} {
  lappend failures "no port budgets: $::env(BUDGET_FILE)"
  session_failed "no port budgets"
}
set file [open $::env(BUDGET_FILE)]
foreach line [split [read $file] \n] {
  if {![regexp {^(create_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_driving_cell|set_load)\M} $line \
    -> command]} continue
  set ports {}
  switch $command {
    create_clock {
      regexp {\[get_ports \{([^\}]+)\}\]$} $line -> ports
      lappend clock_ports {*}$ports
    }
    set_clock_uncertainty {
      if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> side value ports]} {
        dict set uncertainty $side $value
      }
    }
    set_input_delay - set_output_delay {
      if {[regexp {^set_(?:input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{\S+\}\] -(min|max) -add_delay \[get_ports \{([^\}]+)\}\]$} \
        $line -> value side ports]} {
        foreach port $ports {
          dict set budgets $port $side $value
        }
      }
    }
    set_driving_cell {
      if {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> cell ports]} {
        foreach port $ports {
          dict set budgets $port driver $cell
        }
      }
    }
    set_load {
      if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> value ports]} {
        foreach port $ports {
          dict set budgets $port load $value
        }
      }
    }
  }
  if {![llength $ports]} {
    lappend failures "port budget line not read: $line"
  }
}
close $file
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} {
    lappend failures "no $side uncertainty in $::env(BUDGET_FILE)"
  }
}
puts "port budgets read from $::env(BUDGET_FILE): [dict size $budgets] ports, clocks $clock_ports, uncertainty $uncertainty"
if {[llength $failures]} {
  session_failed "[llength $failures] port budget lines not read"
}

proc budget {port key} {
  global budgets
  if {[dict exists $budgets $port $key]} {
    return [dict get $budgets $port $key]
  }
  return ""
}

proc class_of {port} {
  switch -glob -- $port {
    core_* {return core}
    down_* - up_* {return tree}
    cfg_* {return cfg}
    slice_id* {return slice_id}
    cluster_id* {return cluster_id}
    spike_rst_n {return spike_rst_n}
    scan_* {return scan}
  }
  return ""
}

# driver rule: a buffer or an inverter of at least the contract's drive
# strength (the xN of the cell name) and of a threshold no slower than the
# contract's (SRAM, R, L, SL from slow to fast)
proc drive_of {cell} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7_75t_(SRAM|R|L|SL)$} $cell -> whole part threshold]} {
    return {}
  }
  set strength [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.$part")}]
  list $strength [lsearch {SRAM R L SL} $threshold]
}

proc driver_verdict {instance contract} {
  set cell [get_property $instance ref_name]
  lassign [drive_of $contract] need need_threshold
  lassign [drive_of $cell] strength threshold
  if {$need eq ""} {
    return "the contract's $contract has no drive strength in its name"
  }
  if {![get_property $instance is_buffer] && ![get_property $instance is_inverter]} {
    return "not a buffer or inverter"
  }
  if {$strength eq "" || $strength < $need || $threshold < $need_threshold} {
    return "weaker than $contract"
  }
  return ""
}

# leaf pins and copy ports reached over a net, without crossing into a copy
proc connected {net stops} {
  global partitions
  set leaves {}
  set copies {}
  set nets {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend nets $name
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_name [get_full_name $pin]
      if {$pin_name in $stops} continue
      if {![get_property $pin is_hierarchical]} {
        lappend leaves $pin
        continue
      }
      set parts [split $pin_name /]
      if {[llength $parts] == 2 && [lindex $parts 0] in $partitions} {
        lappend copies $pin_name
        continue
      }
      lappend queue {*}[get_nets -quiet -of_objects $pin] {*}[get_nets -quiet $pin_name]
    }
  }
  list $leaves $copies $nets
}

proc extreme {pins side} {
  set best ""
  set at ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $time] || abs($time) > 1e6} continue
      if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
        set best $time
        set at [get_full_name $pin]
      }
    }
  }
  list $best $at
}

proc constant_of {pin} {
  with_output_to_variable text {report_constant $pin}
  if {[regexp {\s([01])\s*$} [string trim $text] -> value]} {
    return $value
  }
  return ""
}

# register mean of every copy, each register midway between early and late
set means {}
set found [::clock_arrival::sinks spike_clk]
if {[dict size $found] != 1} {
  lappend failures "spike_clk register arrivals at [dict size $found] corners, not one"
  session_failed "no register mean"
}
set level_times {}
dict for {pin time} [lindex $found 1] {
  dict lappend level_times [slice_of [get_full_name $pin]] $time
}
puts "\nregister mean of spike_clk, ps"
puts [format "%-9s %9s %8s %8s %8s" level registers min mean max]
foreach level [concat $partitions top] {
  if {![dict exists $level_times $level] && $level ne "top"} {
    lappend failures "$level has no spike_clk register arrival"
    continue
  }
  set level_key [expr {$level eq "top" ? [lsearch -all -inline -not [dict keys $level_times] u_slice*] : [list $level]}]
  set times {}
  foreach key $level_key {
    lappend times {*}[dict get $level_times $key]
  }
  if {![llength $times]} continue
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $level $mean
  puts [format "%-9s %9d %8.1f %8.1f %8.1f" $level [llength $times] [tcl::mathfunc::min {*}$times] $mean \
    [tcl::mathfunc::max {*}$times]]
}

# class totals
set classes {core tree cfg slice_id cluster_id spike_rst_n scan}
set summary {}
foreach class $classes {
  dict set summary $class {late "" late_at "" early "" early_at "" drivers 0 loads 0 pins 0 untimed 0 budgets {}}
}

proc count {class key} {
  global summary
  dict set summary $class $key [expr {[dict get $summary $class $key] + 1}]
}

# ports of every copy
set inputs {}
set outputs {}
set constants {}
set unread {}
set listed_clocks {}
foreach instance $partitions {
  if {![dict exists $means $instance]} continue
  set mean [dict get $means $instance]
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] 1]
    set class [class_of $port]
    if {$port in $clock_ports} {
      lappend listed_clocks $name
      continue
    }
    if {$class eq ""} {
      lappend failures "$name is in no port class"
      continue
    }
    count $class pins
    set outer [get_nets -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs [list $instance $name $port $class $outer]
      continue
    }
    set missing 0
    foreach key {max min driver} {
      if {[budget $port $key] eq ""} {
        lappend failures "$name: the partition's constraints give no $key for $port"
        incr missing
      }
    }
    if {$missing} continue

    # arrivals are read at the copy's own loads of the pin, because the timer
    # gives a module pin its driver's arrival, without the top's wire
    lassign [connected [get_nets -quiet $name] [list $name]] leaves
    set loads {}
    foreach leaf $leaves {
      if {[get_property $leaf direction] eq "input" && [slice_of [get_full_name $leaf]] eq $instance} {
        lappend loads $leaf
      }
    }
    if {![llength $loads]} {
      lappend unread [list $name "no load inside the copy"]
      count $class untimed
      continue
    }

    set drivers {}
    set fanout {}
    if {[llength $outer]} {
      lassign [connected $outer [list $name]] leaves fanout
      foreach leaf $leaves {
        if {[get_property $leaf direction] eq "output"} {
          lappend drivers $leaf
        }
      }
    }
    if {[llength $drivers] != 1} {
      lappend failures "$name has [llength $drivers] drivers in the top"
      continue
    }
    set driver [lindex $drivers 0]
    set driver_cell [get_cells -of_objects $driver]
    set cell [get_property $driver_cell ref_name]
    if {[string match TIE* $cell]} {
      lappend constants [list $name "tied to [constant_of [lindex $loads 0]] by $cell [get_full_name $driver]"]
      count $class untimed
      continue
    }
    set driver_fault [driver_verdict $driver_cell [budget $port driver]]

    lassign [extreme $loads max] late late_at
    lassign [extreme $loads min] early early_at
    if {$late eq "" || $early eq ""} {
      set value [constant_of [lindex $loads 0]]
      if {$value eq ""} {
        lappend failures "$name has no arrival at [get_full_name [lindex $loads 0]] and is not held constant"
        continue
      }
      lappend constants [list $name "held at $value by the mode's case analysis"]
      count $class untimed
      lappend inputs [list $instance $name $port $class "" "" "" "" $cell [get_full_name $driver] $driver_fault \
        [llength $loads] [expr {[llength $fanout] + 1}]]
      continue
    }
    lappend inputs [list $instance $name $port $class [expr {$late - $mean}] $late_at [expr {$early - $mean}] $early_at \
      $cell [get_full_name $driver] $driver_fault [llength $loads] [expr {[llength $fanout] + 1}]]
  }
}

# wire capacitance of the top's nets, from the top's own parasitics
set file [open $::env(TOP_SPEF)]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)\s*$} $text -> scale unit]} {
  lappend failures "no capacitance unit in $::env(TOP_SPEF)"
  session_failed "top parasitics not read"
}
set to_femto [expr {$scale * ($unit eq "PF" ? 1000.0 : 1.0)}]
set divider [expr {[regexp -line {^\*DIVIDER\s+(\S)} $text -> divider] ? $divider : "/"}]
set from [string first "\n*NAME_MAP" $text]
set till [string first "\n*D_NET" $text]
set ports_at [string first "\n*PORTS" $text]
if {$ports_at > $from && $ports_at < $till} {
  set till $ports_at
}
set names {}
if {$from >= 0} {
  foreach {- id name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)$} [string range $text $from $till]] {
    dict set names $id [string map [list \\ "" $divider /] $name]
  }
}
set wire {}
foreach {- net total} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)} $text] {
  if {[dict exists $names $net]} {
    set net [dict get $names $net]
  }
  dict set wire [string map {\\ ""} $net] [expr {$total * $to_femto}]
}
unset text
puts "\nparasitics of [dict size $wire] top nets read from $::env(TOP_SPEF)"

# load on every output: the top's wire and the pins it reaches
set load_of {}
foreach output $outputs {
  lassign $output instance name port class outer
  set limit [budget $port load]
  if {$limit eq ""} {
    lappend failures "$name: the partition's constraints give no load for $port"
    continue
  }
  set wire_cap 0.0
  set pin_cap 0.0
  set loads {}
  set fanout {}
  if {[llength $outer]} {
    lassign [connected $outer [list $name]] leaves fanout nets
    set annotated 0
    foreach net $nets {
      if {[dict exists $wire $net]} {
        set wire_cap [expr {$wire_cap + [dict get $wire $net]}]
        incr annotated
      }
    }
    if {!$annotated} {
      lappend failures "$name: no net of [join $nets {, }] in the top's parasitics"
      continue
    }
    foreach leaf $leaves {
      if {[get_property $leaf direction] ne "input"} continue
      lappend loads [get_full_name $leaf]
      set pin_cap [expr {$pin_cap + [get_property [get_property $leaf liberty_port] capacitance]}]
    }
  }
  set fanout [lmap copy $fanout {lindex [split $copy /] 0}]
  lappend fanout {*}$loads
  set verdict [expr {$wire_cap + $pin_cap > $limit ? "over" : "ok"}]
  dict set load_of $name [list $class $wire_cap $pin_cap [expr {$wire_cap + $pin_cap}] $limit $verdict $fanout]
}

# the top's side of every output, read from the copy's driver of the pin: the
# latest arrival there that the top still captures and the earliest change
# that its hold checks allow, both against the copy's register mean M. As in
# the budget views (Partition port budgets, section Budget views), an output
# of budget B may arrive until M + T - U(setup) - B, T the spike clock's
# period in this mode, and change from M - B(min) + U(hold): the top's late
# use, M + T - U(setup) less the latest arrival it takes, is at most B, and
# its hold need, the earliest change it allows less M + U(hold), at most
# -B(min), the output's hold floor. Paths that end in another copy are left
# to that copy's input check.
set period [get_property [get_clocks spike_clk] period]
# the required time at the driver, for each edge its arrival and its slack
# over every path through it; the worst path must end outside the copies, or
# the top's side can't be told from the other copy's
proc top_side {driver side} {
  global partitions
  set name [get_full_name $driver]
  set paths [find_timing_paths -through $driver -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return [list "" "" "no path passes $name"]
  }
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  if {[slice_of $end] in $partitions} {
    return [list "" $end "its worst path ends inside [slice_of $end]"]
  }
  set required ""
  foreach edge {rise fall} {
    set at [get_property $driver arrival_${side}_$edge]
    set slack [get_property $driver slack_${side}_$edge]
    if {![string is double -strict $at] || ![string is double -strict $slack] || abs($at) > 1e6 || abs($slack) > 1e6} {
      continue
    }
    # setup: the latest arrival that the top still captures; hold: the earliest
    set time [expr {$side eq "max" ? $at + $slack : $at - $slack}]
    if {$required eq "" || ($side eq "max" ? $time < $required : $time > $required)} {
      set required $time
    }
  }
  if {$required eq ""} {
    return [list "" $end "no $side arrival or slack at $name"]
  }
  return [list $required $end ""]
}
set output_times {}
set outputs_untimed {}
foreach output $outputs {
  lassign $output instance name port class outer
  set mean [dict get $means $instance]
  set missing 0
  foreach key {max min} {
    if {[budget $port $key] eq ""} {
      lappend failures "$name: the partition's constraints give no output $key for $port"
      incr missing
    }
  }
  if {$missing} continue
  lassign [connected [get_nets -quiet $name] [list $name]] leaves
  set drivers {}
  foreach leaf $leaves {
    if {[get_property $leaf direction] eq "output" && [slice_of [get_full_name $leaf]] eq $instance} {
      lappend drivers $leaf
    }
  }
  if {[llength $drivers] != 1} {
    lappend failures "$name has [llength $drivers] drivers inside the copy"
    continue
  }
  set driver [lindex $drivers 0]
  lassign [top_side $driver max] late_required late_end late_reason
  lassign [top_side $driver min] early_required early_end early_reason
  if {$late_required eq "" && $early_required eq ""} {
    if {[constant_of $driver] ne ""} {
      lappend outputs_untimed [list $name "held at [constant_of $driver] by the mode's case analysis"]
    } else {
      lappend outputs_untimed [list $name $late_reason]
    }
    count $class untimed
    continue
  }
  if {$late_required eq "" || $early_required eq ""} {
    lappend failures "$name: [expr {$late_required eq "" ? "setup: $late_reason" : "hold: $early_reason"}]"
    continue
  }
  dict set output_times $name [list $class [expr {$mean + $period - [dict get $uncertainty setup] - $late_required}] \
    $late_end [expr {$early_required - $mean - [dict get $uncertainty hold]}] $early_end [budget $port max] [expr {-[budget $port min]}]]
}

# per pin listing
set judge_late [expr {$corner eq "slow"}]
set timed 0
set late_over 0
set early_under 0
set drivers_failed 0
set loads_over 0
puts "\ninputs: arrival against the copy's register mean, ps ([expr {$judge_late ? "late and early judged" : "early judged, late listed"}])"
puts "driver rule: a buffer or inverter of the contract's drive strength or more, in its threshold or a faster one"
puts [format "%-32s %-11s %7s %7s %7s %7s  %-6s %-26s %s" pin class late budget early min verdict driver "loads, copies on the net"]
foreach input [lsort -index 1 -dictionary $inputs] {
  lassign $input instance name port class late late_at early early_at cell driver driver_fault loads copies
  set max [budget $port max]
  set min [budget $port min]
  set faults {}
  if {$max ni [dict get $summary $class budgets]} {
    dict set summary $class budgets [concat [dict get $summary $class budgets] $max]
  }
  if {$late ne ""} {
    incr timed
    if {$judge_late && $late > $max} {
      lappend faults late
      incr late_over
    }
    if {$early < $min} {
      lappend faults early
      incr early_under
    }
    set entry [dict get $summary $class]
    if {[dict get $entry late] eq "" || $late > [dict get $entry late]} {
      dict set summary $class late $late
      dict set summary $class late_at $name
    }
    if {[dict get $entry early] eq "" || $early < [dict get $entry early]} {
      dict set summary $class early $early
      dict set summary $class early_at $name
    }
  }
  if {$driver_fault ne ""} {
    lappend faults driver
    incr drivers_failed
    count $class drivers
  }
  set verdict [expr {[llength $faults] ? [join $faults ,] : "ok"}]
  puts [format "%-32s %-11s %7s %7.1f %7s %7.1f  %-6s %-26s %d, %d" $name $class \
    [expr {$late eq "" ? "-" : [format %.1f $late]}] $max [expr {$early eq "" ? "-" : [format %.1f $early]}] $min \
    $verdict $cell $loads $copies]
  if {"late" in $faults} {
    lappend failures [format "%s late %.1f ps, over its budget of %.1f ps (at %s)" $name $late $max $late_at]
  }
  if {"early" in $faults} {
    lappend failures [format "%s early %.1f ps, under its minimum of %.1f ps (at %s)" $name $early $min $early_at]
  }
  if {"driver" in $faults} {
    lappend failures "$name driven by $cell $driver, $driver_fault"
  }
}

puts "\noutputs: load in the top, fF"
puts [format "%-32s %-11s %7s %7s %7s %7s  %-7s %s" pin class wire pins total limit verdict loads]
foreach name [lsort -dictionary [dict keys $load_of]] {
  lassign [dict get $load_of $name] class wire_cap pin_cap total limit verdict fanout
  puts [format "%-32s %-11s %7.2f %7.2f %7.2f %7.1f  %-7s %s" $name $class $wire_cap $pin_cap $total $limit $verdict \
    [join [lrange $fanout 0 3] " "][expr {[llength $fanout] > 4 ? " and [expr {[llength $fanout] - 4}] more" : ""}]]
  if {$verdict eq "over"} {
    incr loads_over
    count $class loads
    lappend failures [format "%s load %.2f fF, over the %.1f fF the partition was signed off with" $name $total $limit]
  }
}

set outputs_timed 0
set outputs_late 0
set outputs_early 0
set output_summary {}
puts "\noutputs, top's side: late use and hold need against the copy's register mean, ps"
puts "([expr {$judge_late ? "late and early judged" : "early judged, late listed"}]; T = [format %.1f $period] ps, uncertainty $uncertainty)"
puts [format "%-32s %-11s %7s %7s %7s %7s  %-7s %s" pin class late budget early floor verdict "late end"]
foreach name [lsort -dictionary [dict keys $output_times]] {
  lassign [dict get $output_times $name] class late late_end early early_end max limit
  incr outputs_timed
  set faults {}
  if {$judge_late && $late > $max} {
    lappend faults late
    incr outputs_late
    lappend failures [format "%s: the top uses %.1f ps after the partition's output, over its budget of %.1f ps (to %s)" \
      $name $late $max $late_end]
  }
  if {$early > $limit} {
    lappend faults early
    incr outputs_early
    lappend failures [format "%s: the top's hold needs the output held %.1f ps after the copy's mean and the hold uncertainty, over its hold floor of %.1f ps (to %s)" \
      $name $early $limit $early_end]
  }
  puts [format "%-32s %-11s %7.1f %7.1f %7.1f %7.1f  %-7s %s" $name $class $late $max $early $limit \
    [expr {[llength $faults] ? [join $faults ,] : "ok"}] $late_end]
  if {![dict exists $output_summary $class] || $late > [lindex [dict get $output_summary $class] 0]} {
    dict set output_summary $class [list $late $name $max]
  }
}
puts "\noutput class summary: worst late use, ps ([expr {$judge_late ? "judged" : "not judged"}])"
foreach class $classes {
  if {![dict exists $output_summary $class]} continue
  lassign [dict get $output_summary $class] late name max
  puts [format "%-11s %7.1f of %7.1f  %s" $class $late $max $name]
}
puts "\noutputs not timed"
foreach pin $outputs_untimed {
  puts "  [join $pin {, }]"
}

puts "\nconstant inputs, not timed"
foreach constant $constants {
  puts "  [join $constant {, }]"
}
puts "\ninputs without a load inside the copy, not timed"
foreach pin $unread {
  puts "  [join $pin {, }]"
}
puts "\nclock pins, timed by the clock checks: [llength $listed_clocks]"

# class summary
puts "\nclass summary, ps against the copy's register mean ([expr {$judge_late ? "late judged" : "late not judged"}])"
puts [format "%-11s %5s %7s %-9s %7s %-32s %7s %-32s %7s %5s" class pins untimed budget late pin early pin drivers loads]
foreach class $classes {
  set entry [dict get $summary $class]
  if {![dict get $entry pins]} {
    lappend failures "class $class has no pin"
    continue
  }
  set worst_late [dict get $entry late]
  set worst_early [dict get $entry early]
  puts [format "%-11s %5d %7d %-9s %7s %-32s %7s %-32s %7d %5d" $class [dict get $entry pins] [dict get $entry untimed] \
    [join [lmap value [lsort -real [dict get $entry budgets]] {format %g $value}] /] \
    [expr {$worst_late eq "" ? "-" : [format %.1f $worst_late]}] [expr {$worst_late eq "" ? "-" : [dict get $entry late_at]}] \
    [expr {$worst_early eq "" ? "-" : [format %.1f $worst_early]}] [expr {$worst_early eq "" ? "-" : [dict get $entry early_at]}] \
    [dict get $entry drivers] [dict get $entry loads]]
}

puts ""
foreach failure $failures {
  puts "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "boundary %s %s: %s, %d inputs timed (%d late over budget%s, %d early under), %d outputs timed (%d late over budget%s, %d early over), %d drivers weaker than the contract, %d of %d output loads over, %d constant, %d unread, %d outputs not timed, %d other faults" \
  $mode $corner $verdict $timed $late_over [expr {$judge_late ? "" : ", not judged"}] $early_under \
  $outputs_timed $outputs_late [expr {$judge_late ? "" : ", not judged"}] $outputs_early \
  $drivers_failed $loads_over [dict size $load_of] [llength $constants] [llength $unread] [llength $outputs_untimed] \
  [expr {[llength $failures] - $late_over - $early_under - $outputs_late - $outputs_early - $drivers_failed - $loads_over}]]
if {$verdict ne "PASS"} {
  exit 1
}
