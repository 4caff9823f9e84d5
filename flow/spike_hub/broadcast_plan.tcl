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

# each planned pin's buffer, by the net that drives the tree
set trees {}
set removed 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    set planned 0
    foreach pattern $::env(HUB_BROADCAST_PINS) {
      if {[string match $pattern $name]} {
        set planned 1
      }
    }
    if {!$planned} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match pin_buffer_* [[$driver getInst] getName]]} {
      error "broadcast plan: [$partition getName]/$name has no pin buffer"
    }
    set input [lindex [buffer_pins [$driver getInst]] 0]
    set net [source_net [$input getNet]]
    incr removed [flatten_buffers $net]
    dict lappend trees [$net getName] [list $partition $iterm $input]
  }
}

proc column_of {partition origins} {
  lsearch -exact $origins [[$partition getBBox] xMin]
}

# one tree a net: a root between the two middle columns, and from it a chain
# of taps west and east, one at each column's pin, which drives the pin
# buffers of both rows and the next tap out
set columns [llength $origins]
set inner_west [expr {$columns / 2 - 1}]
set chains [dict create west {} east {}]
for {set column $inner_west} {$column >= 0} {incr column -1} {
  dict lappend chains west $column
}
for {set column [expr {$inner_west + 1}]} {$column < $columns} {incr column} {
  dict lappend chains east $column
}
set buffers 0
set longest 0
set farthest 0
set joined 0
dict for {source_name targets} $trees {
  set net [$block findNet $source_name]
  set offsets {}
  set copies {}
  set names {}
  foreach target $targets {
    lassign $target partition iterm input
    lassign [pin_middle $iterm] x y
    lappend offsets [expr {$x - [[$partition getBBox] xMin]}]
    lappend copies [$partition getName]
    dict set names [[$iterm getMTerm] getName] 1
  }
  set offset [expr {round([tcl::mathop::+ {*}$offsets] / double([llength $offsets]))}]
  set tree "tree_[whole_name [lindex [lsort -dictionary [dict keys $names]] 0]]"
  if {[llength $copies] < [llength $partitions]} {
    append tree _[join [lsort -dictionary $copies] _]
  }

  set pin_x {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend pin_x [expr {[lindex $origins $column] + $offset}]
  }
  set loads {}
  foreach target $targets {
    lassign $target partition iterm input
    dict lappend loads [column_of $partition $origins] $input
  }

  set root_x [expr {([lindex $pin_x $inner_west] + [lindex $pin_x [expr {$inner_west + 1}]]) / 2}]
  lassign [buffer_create ${tree}_root $trunk] root root_input root_output root_net
  $root_input connect $net
  incr joined [join_router_group $net]
  set held [list $root_net]
  set farthest [expr {max($farthest, [sites_hold $root $trunk_rows $root_x $middle])}]
  incr buffers

  dict for {side chain} $chains {
    set last -1
    foreach column $chain {
      if {[dict exists $loads $column]} {
        set last [lsearch -exact $chain $column]
      }
    }
    set feed $root_net
    set feed_x $root_x
    for {set step 0} {$step <= $last} {incr step} {
      set column [lindex $chain $step]
      set master [expr {$step < $last ? $trunk : $tap}]
      lassign [buffer_create ${tree}_${side}_$step $master] node node_input node_output node_net
      $node_input connect $feed
      lappend held $node_net
      set farthest [expr {max($farthest, [sites_hold $node $trunk_rows [lindex $pin_x $column] $middle])}]
      set longest [expr {max($longest, abs([lindex $pin_x $column] - $feed_x))}]
      incr buffers
      if {[dict exists $loads $column]} {
        foreach input [dict get $loads $column] {
          move_load $input $node_net
        }
      }
      set feed $node_net
      set feed_x [lindex $pin_x $column]
    }
  }
  foreach held_net $held {
    $held_net setDoNotTouch 1
  }
}
puts [format "broadcast plan: %d trees, %d buffers (%s and %s), %d buffers removed first" \
  [dict size $trees] $buffers [$trunk getName] [$tap getName] $removed]
puts [format "broadcast plan: longest step between buffers %.1f um, every buffer within %.3f um of its place" \
  [hub_um $longest] [hub_um $farthest]]
puts "broadcast plan: $joined registers and the gates behind them join the router's group"
