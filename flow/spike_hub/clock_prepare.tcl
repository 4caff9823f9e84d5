# clock wires are routed on m5 in the channels, not at the platform's average resistance
set_wire_rc -clock -layer M5

# the queues' regions have steered the placement; the repairs' buffers that
# would later stand in them, outside their groups, break the placement rule
# of a region, so the regions go before the tree
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  if {![string match queue_* [$group getName]]} continue
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  incr removed
}
puts "clock prepare: $removed queue regions removed"

# the row queues' registers capture straight from the partitions' up-tree
# outputs, and behind their clock gates they would hang on the latest
# leaves, so that every bit needs hold delay; they are planned early, and the
# tree builds these pin latencies as skew and then drops them. The port
# budgets count from the mean of the top's registers, which moves with them.
set early_units [list {^u_row[01]/g_slice\[[0-3]\]\.u_queue/} $::env(HUB_QUEUE_CLOCK_EARLY)]
set planned [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  foreach {pattern early} $early_units {
    if {[regexp $pattern $name]} {
      set_clock_latency [expr {-$early}] $pin
      dict incr planned $pattern
      break
    }
  }
}
foreach {pattern early} $early_units {
  if {![dict exists $planned $pattern]} {
    error "clock prepare: no register matches $pattern"
  }
  puts "clock prepare: [dict get $planned $pattern] registers of $pattern planned $early ps early"
}
