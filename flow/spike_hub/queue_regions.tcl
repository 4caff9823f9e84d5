source [file join [file dirname [info script]] channel_sites.tcl]
set block [ord::get_db_block]
set channel [channel_plan]
set middle [dict get $channel middle]

# each up-tree queue and its credit return in the half of the central channel
# beside the partition that they serve, over the partition's width; the queue
# is found from the loads of the buffer at the partition's up_flit[0]
set placed 0
foreach partition [dict get $channel partitions] {
  set pin [$partition findITerm {up_flit[0]}]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "queue regions: [$partition getName] has no up_flit\[0\] net"
  }
  set buffer ""
  foreach load [[$pin getNet] getITerms] {
    if {[$load isInputSignal] && [string match pin_buffer_* [[$load getInst] getName]]} {
      set buffer [$load getInst]
    }
  }
  if {$buffer eq ""} {
    error "queue regions: [$partition getName]/up_flit\[0\] has no pin buffer"
  }
  set queue ""
  lassign [buffer_pins $buffer] input output
  foreach load [[$output getNet] getITerms] {
    if {[regexp {^(u_row[^/]*/g_slice[^/.]*)\.u_queue/} [[$load getInst] getName] -> queue]} break
  }
  if {$queue eq ""} {
    error "queue regions: no queue behind [$partition getName]/up_flit\[0\]"
  }

  set box [$partition getBBox]
  if {[$box yMax] <= $middle} {
    set low [$box yMax]
    set high $middle
  } else {
    set low $middle
    set high [$box yMin]
  }
  set name "queue_[$partition getName]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$queue." [$inst getName]] == 0} {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr members
    }
  }
  set room [expr {double([$box xMax] - [$box xMin]) * ($high - $low)}]
  puts [format "queue regions: %s beside %s, %d cells, %.0f%% of the region" [regsub -all {\\} $queue {}] \
    [$partition getName] $members [expr {100 * $area / $room}]]
  incr placed
}
if {$placed != 8} {
  error "queue regions: $placed queues placed, not 8"
}
