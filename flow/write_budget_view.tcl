foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# the partition's own constraints, with every delay, load, derate and
# uncertainty that they set recorded on the way
set ::recorded {}
proc split_options {words flags options} {
  set found {}
  set rest {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $flags} {
      dict set found $word 1
    } elseif {$word in $options} {
      dict set found $word [lindex $words [incr i]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "budget view: option $word is not understood"
    } else {
      lappend rest $word
    }
  }
  list $found $rest
}

proc record_port_delay {direction words} {
  lassign [split_options $words {-max -min -rise -fall -add_delay -clock_fall} {-clock -reference_pin}] found rest
  lassign $rest value objects
  set sides {}
  foreach side {max min} {
    if {[dict exists $found -$side]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach port [get_ports $objects] {
    foreach side $sides {
      dict set ::recorded $direction [get_full_name $port] $side $value
    }
  }
}

foreach command {set_input_delay set_output_delay set_load set_clock_uncertainty set_timing_derate} {
  rename ::$command ::sdc_$command
}
proc set_input_delay {args} {
  record_port_delay input $args
  sdc_set_input_delay {*}$args
}
proc set_output_delay {args} {
  record_port_delay output $args
  sdc_set_output_delay {*}$args
}
proc set_load {args} {
  lassign [split_options $args {-pin_load -wire_load -max -min -rise -fall -subtract_pin_load} {-corner}] found rest
  lassign $rest value objects
  foreach port [get_ports $objects] {
    dict set ::recorded load [get_full_name $port] $value
  }
  sdc_set_load {*}$args
}
proc set_clock_uncertainty {args} {
  lassign [split_options $args {-setup -hold -rise -fall} {-from -to -rise_from -fall_from -rise_to -fall_to}] found rest
  lassign $rest value
  foreach side {setup hold} {
    if {[dict exists $found -$side] || !([dict exists $found -setup] || [dict exists $found -hold])} {
      dict set ::recorded uncertainty $side $value
    }
  }
  sdc_set_clock_uncertainty {*}$args
}

# only the derate on every cell and net counts here; the sram's own is inside the partition
proc set_timing_derate {args} {
  lassign [split_options $args {-early -late -clock -data -cell_delay -net_delay -cell_check -rise -fall} {}] found rest
  lassign $rest value objects
  if {$objects eq ""} {
    foreach side {early late} {
      if {[dict exists $found -$side]} {
        dict set ::recorded derate $side $value
      }
    }
  }
  sdc_set_timing_derate {*}$args
}

source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# registers' mean clock arrival behind the clock pin, the edge ideal at the
# pin as in the timing views. The mean moves by a third of the clock's slew
# at the pin (13 ps at 40 ps), so it is also taken at each slew of the table.
set clock [lindex [all_clocks] 0]
set slews {0 10 20 40 80 160 300}
set means {}
foreach slew $slews {
  set_input_transition $slew [get_property $clock sources]
  set sinks [::clock_arrival::sinks [get_name $clock]]
  if {[dict size $sinks] != 1} {
    error "budget view: expected the arrivals of one corner, found [dict size $sinks]"
  }
  set times [dict values [lindex $sinks 1]]
  lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set_input_transition 0 [get_property $clock sources]
set mean [lindex $means 0]

# every signal port needs its budget both ways, and every output its load
foreach group {uncertainty derate} names {{setup hold} {early late}} {
  foreach name $names {
    if {![dict exists $::recorded $group $name]} {
      error "budget view: the constraints set no $group $name"
    }
  }
}
set clock_ports {}
foreach source [get_property $clock sources] {
  dict set clock_ports [get_full_name $source] 1
}
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [dict exists $clock_ports $name]} continue
  foreach side {max min} {
    if {![dict exists $::recorded $direction $name $side]} {
      lappend missing "$direction $name -$side"
    }
  }
  if {$direction eq "output" && ![dict exists $::recorded load $name]} {
    lappend missing "load $name"
  }
}
if {[llength $missing]} {
  error "budget view: no budget in [file tail $::env(SDC_FILE)] for [llength $missing] items: [join [lrange $missing 0 9] {, }]"
}

set file [open $::env(BUDGET_FILE) w]
puts $file "clock [get_name $clock]"
puts $file [format "period %.3f" [get_property $clock period]]
puts $file [format "mean %.3f" $mean]
foreach slew $slews value $means {
  puts $file [format "mean_at_slew %g %.3f" $slew $value]
}
puts $file [format "registers %d" [llength $times]]
foreach side {setup hold} {
  puts $file "uncertainty $side [dict get $::recorded uncertainty $side]"
}
foreach side {early late} {
  puts $file "derate $side [dict get $::recorded derate $side]"
}
foreach direction {input output} {
  dict for {name sides} [dict get $::recorded $direction] {
    puts $file "$direction $name max [dict get $sides max] min [dict get $sides min]"
  }
}
dict for {name value} [dict get $::recorded load] {
  puts $file "load $name $value"
}
close $file
puts [format "budget view: %d registers, mean clock arrival %.1f ps behind %s (%.1f ps at a slew of %g ps), %d inputs and %d outputs" \
  [llength $times] $mean [get_name $clock] [lindex $means 3] [lindex $slews 3] [dict size [dict get $::recorded input]] [dict size [dict get $::recorded output]]]
