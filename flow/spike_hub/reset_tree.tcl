source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] channel_sites.tcl]
set block [ord::get_db_block]
set trunk [site_master $::env(HUB_TRUNK_BUFFER)]
set tap [site_master $::env(HUB_TAP_BUFFER)]
sites_init

set channel [channel_plan]
set partitions [dict get $channel partitions]
set origins [dict get $channel origins]
set middle [dict get $channel middle]
set trunk_rows [dict get $channel rows]

# the reset pin's buffer on every partition, and the net that drives them
set pin $::env(HUB_RESET_PIN)
set columns {}
set source ""
foreach partition $partitions {
  set iterm [$partition findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "reset tree: [$partition getName] has no connected pin $pin"
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || ![string match pin_buffer_* [[$driver getInst] getName]]} {
    error "reset tree: [$partition getName]/$pin has no pin buffer"
  }
  set input [lindex [buffer_pins [$driver getInst]] 0]
  set net [source_net [$input getNet]]
  if {$source ne "" && $net ne $source} {
    error "reset tree: $pin of the partitions comes from [$source getName] and [$net getName]"
  }
  set source $net
  lassign [pin_middle $iterm] x y
  dict lappend columns [lsearch -exact $origins [[$partition getBBox] xMin]] [list $x $input]
}
set driver [net_driver $source]
if {$driver eq ""} {
  error "reset tree: [$source getName] has no driver"
}
set removed [flatten_buffers $source]

# the top's own reset loads go behind a branch of their own, which the
# repair buffers as it likes but does not take away; the partitions' tree is held
set tree_loads {}
foreach entries [dict values $columns] {
  foreach entry $entries {
    lappend tree_loads [lindex $entry 1]
  }
}
lassign [buffer_create reset_top_branch $trunk] branch branch_input branch_output branch_net
set top_loads 0
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $tree_loads && $iterm ne $branch_input} {
    move_load $iterm $branch_net
    incr top_loads
  }
}
$branch_input connect $source
$branch setDoNotTouch 1

# a balanced binary tree over the columns: each node stands midway between
# its two halves, and a leaf at a column's pin drives both rows' pin buffers
proc reset_node {name columns trunk tap rows middle} {
  if {[llength $columns] == 1} {
    set column [lindex $columns 0]
    set x [lindex $column 0]
    lassign [buffer_create $name $tap] node input output net
    foreach load [lindex $column 1] {
      move_load $load $net
    }
  } else {
    set half [expr {[llength $columns] / 2}]
    lassign [reset_node ${name}_0 [lrange $columns 0 $half-1] $trunk $tap $rows $middle] west west_input west_x
    lassign [reset_node ${name}_1 [lrange $columns $half end] $trunk $tap $rows $middle] east east_input east_x
    set x [expr {($west_x + $east_x) / 2}]
    lassign [buffer_create $name $trunk] node input output net
    $west_input connect $net
    $east_input connect $net
    lappend ::reset_steps [expr {abs($x - $west_x)}] [expr {abs($east_x - $x)}]
  }
  lappend ::reset_nets $net
  set ::reset_farthest [expr {max($::reset_farthest, [sites_hold $node $rows $x $middle])}]
  incr ::reset_buffers
  list $node $input $x
}

set leaves {}
foreach column [lsort -integer [dict keys $columns]] {
  set entries [dict get $columns $column]
  set xs [lmap entry $entries {lindex $entry 0}]
  lappend leaves [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [lmap entry $entries {lindex $entry 1}]]
}
set ::reset_steps {}
set ::reset_farthest 0
set ::reset_buffers 0
set ::reset_nets {}
lassign [reset_node reset_tree $leaves $trunk $tap $trunk_rows $middle] root root_input root_x
$root_input connect $source
set joined [join_router_group $source]
foreach net $::reset_nets {
  $net setDoNotTouch 1
}

puts [format "reset tree: %d buffers from %s over %d columns, steps of %s um, every buffer within %.3f um of its place" \
  $::reset_buffers [[$driver getInst] getName] [llength $leaves] \
  [join [lsort -unique [lmap step $::reset_steps {format %.1f [hub_um $step]}]] " and "] [hub_um $::reset_farthest]]
puts "reset tree: $top_loads loads of the top behind reset_top_branch, $removed buffers removed first, $joined cells of the synchronizer in the router's group"
