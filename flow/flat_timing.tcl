set mode $::env(MODE)
set corner $::env(CORNER)
proc session_failed {reason} {
  global failures mode corner
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "flat $mode $corner: FAIL, $reason"
  exit 1
}
set session_title "flat timing of $::env(TOP_DESIGN), mode $mode, $corner corner"
source [file join [file dirname [info script]] flat_session.tcl]

# summary
puts "\nsummary"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# path lists, each a table and then its worst path in full
proc report_ends {title side ends} {
  puts "\n$title ($side, [llength $ends] paths)"
  if {![llength $ends]} return
  puts [format "%10s  %-60s %s" slack startpoint endpoint]
  foreach end $ends {
    puts [format "%10.1f  %-60s %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set worst [lindex $ends 0]
  report_checks -path_delay $side -through [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# a path inside a partition starts and ends in one and never leaves it
set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
set starts {}
foreach pin [all_registers -clock_pins] {
  if {[slice_of [get_full_name $pin]] in $partitions} {
    lappend starts $pin
  }
}
set ends {}
foreach pin [all_registers -data_pins] {
  if {[slice_of [get_full_name $pin]] in $partitions} {
    lappend ends $pin
  }
}

foreach side {max min} {
  report_ends "worst paths" $side [lrange [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 0 9]

  report_ends "worst paths across the partition boundary" $side \
    [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack]

  set inside {}
  foreach end [find_timing_paths -path_delay $side -from $starts -to $ends -group_path_count 100 -sort_by_slack] {
    set names [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
    set slices [lsort -unique [lmap name $names {slice_of $name}]]
    if {[llength $slices] == 1 && [lindex $slices 0] in $partitions} {
      lappend inside $end
    }
  }
  report_ends "worst paths inside a partition" $side [lrange $inside 0 9]
}

# clock arrival at the registers of each level
puts "\nclock arrival at the registers (late, rising)"
puts [format "%-10s %-10s %9s %9s %9s" clock level registers earliest latest]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set level [slice_of [get_full_name $pin]]
    if {$level ni $partitions} {
      set level top
    }
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && [string is double $time]} {
      dict lappend arrivals $level $time
    }
  }
  foreach level [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $level]
    puts [format "%-10s %-10s %9d %9.1f %9.1f" [get_name $clock] $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

puts "\nunconstrained endpoints and unclocked registers"
with_output_to_variable gaps {check_setup -unconstrained_endpoints -no_clock -verbose}
puts [string trimright $gaps]
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $gaps -> unconstrained

# scan_en, in the mode that leaves it free: its worst paths into the scan
# flops and clock gates of each level against the bound of the constraints
set scan_en_text ""
set scan_en_ports [get_ports -quiet scan_en]
if {$mode eq "transition"} {
  if {![llength $scan_en_ports]} {
    session_failed "no port scan_en"
  }
  puts "\nscan_en into the scan flops and clock gates"
  set scan_en_ends [find_timing_paths -from $scan_en_ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $scan_en_ends]} {
    session_failed "scan_en is free in this mode, but no path from it was timed"
  }
  set levels {}
  foreach end $scan_en_ends {
    set level [slice_of [get_full_name [get_property $end endpoint]]]
    if {$level ni $partitions} {
      set level top
    }
    dict incr levels $level
  }
  dict for {level count} $levels {
    puts [format "%-10s %6d ends" $level $count]
  }
  set scan_en_setup [get_property [lindex [find_timing_paths -from $scan_en_ports -path_delay max -sort_by_slack] 0] slack]
  set scan_en_hold [get_property [lindex [find_timing_paths -from $scan_en_ports -path_delay min -sort_by_slack] 0] slack]
  report_checks -from $scan_en_ports -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -from $scan_en_ports -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set scan_en_text [format ", scan_en setup %.1f ps and hold %.1f ps at %d ends" $scan_en_setup $scan_en_hold \
    [llength $scan_en_ends]]
  if {($corner eq "slow" && $scan_en_setup < 0) || $scan_en_hold < 0} {
    puts "FAIL: scan_en misses its bound"
  }
}

# setup is judged at the slow corner only, hold at both
set verdict PASS
if {$corner eq "slow" && $setup < 0} {
  set verdict FAIL
}
if {$hold < 0} {
  set verdict FAIL
}
if {$scan_en_text ne "" && (($corner eq "slow" && $scan_en_setup < 0) || $scan_en_hold < 0)} {
  set verdict FAIL
}
if {$corner eq "slow"} {
  set setup_text [format "setup %.1f ps (TNS %.1f)" $setup $setup_tns]
} else {
  set setup_text "setup not judged"
}
puts [format "flat %s %s: %s, %s, hold %.1f ps (TNS %.1f), %d unconstrained endpoints%s" \
  $mode $corner $verdict $setup_text $hold $hold_tns $unconstrained $scan_en_text]
if {$verdict ne "PASS"} {
  exit 1
}
