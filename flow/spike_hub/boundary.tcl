source [file join [file dirname [info script]] router.tcl]

# buffers at the partitions' pins, the planned trees behind them, then the
# repair is kept off every cell placed here
set ::held_cells {}
set ::port_buffers {}
source [file join [file dirname [info script]] pin_buffers.tcl]
source [file join [file dirname [info script]] broadcast_plan.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
foreach inst [concat $::held_cells $::port_buffers] {
  $inst setDoNotTouch 1
}
global_connect
source [file join [file dirname [info script]] queue_regions.tcl]
