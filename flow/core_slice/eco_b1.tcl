foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]

# every cell as it stands in B0, fill included
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set base_cells [cell_state $block]

proc special_shapes {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}
set base_special [special_shapes $block]

proc pin_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco b1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco b1: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# a spare of group GROUP, type TYPE and index K, still on its tie net
proc spare {block group type k} {
  set name spare_${group}_${type}_$k
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco b1: no spare $name"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "spare_${group}_low"} {
      error "eco b1: spare $name is already taken"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco b1: spare $name already drives a net"
    }
  }
  return $inst
}

# routing opened for changes before any edit, as in the B0 change
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set touched {}
set used {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# INST's pin PIN off its tie net and onto NET
proc wire_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  dict set ::used [$inst getName] [[$inst getMaster] getName]
}

proc wire_output {block inst name} {
  set net [odb::dbNet_create $block u_ingress_filter/eco_b1_$name]
  [$inst findITerm Y] connect $net
  touch $net
  dict set ::used [$inst getName] [[$inst getMaster] getName]
  return $net
}

# the net behind a port's input buffer: logic never meets a port directly
proc port_buffered {port} {
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "eco b1: port [$port getName] has no input buffer"
}

# the packet's cluster against cluster_id, one cycle ahead on the probe
# registers' inputs: an XNOR2 of each bit, then the AND of the four, taken
# into the spare flop of each tag group, so that the registered flag starts
# the compare with the probe and the port's budget stays off it
set equal {}
foreach bit {0 1 2 3} group {tag_west tag_west tag_east tag_east} k {0 1 0 1} {
  set next [pin_net $block "u_ingress_filter/probe_source\[[expr {11 + $bit}]\]\$_DFF_P_" D]
  set port [$block findBTerm "cluster_id\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco b1: no port cluster_id\[$bit\]"
  }
  set gate [spare $block $group xnor2x1 $k]
  wire_input $gate A $next
  wire_input $gate B [port_buffered $port]
  dict set equal $bit [wire_output $block $gate equal_$bit]
}
set unequal {}
foreach group {tag_west tag_east} pair {{0 1} {2 3}} {
  set gate [spare $block $group nand2x1 0]
  wire_input $gate A [dict get $equal [lindex $pair 0]]
  wire_input $gate B [dict get $equal [lindex $pair 1]]
  lappend unequal [wire_output $block $gate unequal_[join $pair _]]
}

# the flag in one register, as in the RTL, in the west group, whose QN gives
# its complement; each group inverts it for its own two ways
set gate [spare $block tag_west nor2x1 0]
wire_input $gate A [lindex $unequal 0]
wire_input $gate B [lindex $unequal 1]
set own_next [wire_output $block $gate own_next]
set flop [spare $block tag_west flop 0]
wire_input $flop D $own_next
set not_own [odb::dbNet_create $block u_ingress_filter/eco_b1_not_own]
[$flop findITerm QN] connect $not_own
touch $not_own

# the flag's flop joins a scan chain, as every functional flop does: between
# two neighbouring chain flops, the link from flop A's QN to flop B's SI is
# cut, the spare's SI taken from A's QN and B's SI from the spare's QN, and
# its SE from the scan enable net that serves B. The link chosen is the one
# with the shortest detour through the spare, among those whose enable net
# has room for one more load within the tree's limit of 64.
proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set at [centre $flop]
set best {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set si [$inst findITerm SI]
  set se [$inst findITerm SE]
  if {[$si getNet] eq "NULL" || [$se getNet] eq "NULL"} continue
  if {[llength [[$se getNet] getITerms]] > 64} continue
  set driver ""
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} continue
  set detour [expr {[distance [centre $driver] $at] + [distance $at [centre $inst]] \
    - [distance [centre $driver] [centre $inst]]}]
  if {![llength $best] || $detour < [lindex $best 0]} {
    set best [list $detour $driver $inst]
  }
}
if {![llength $best]} {
  error "eco b1: no chain link for the flag's flop"
}
lassign $best detour chain_a chain_b
set link [[$chain_b findITerm SI] getNet]
set enable [[$chain_b findITerm SE] getNet]
wire_input $flop SI $link
wire_input $flop SE $enable
touch $link
[$chain_b findITerm SI] disconnect
[$chain_b findITerm SI] connect $not_own
puts "eco b1: [$flop getName] stitched between [$chain_a getName] and [$chain_b getName],\
  [format %.1f [expr {$detour / double([$block getDbUnitsPerMicron])}]] um of detour, SE on [$enable getName]"

set own {}
foreach group {tag_west tag_east} {
  set gate [spare $block $group invx4 0]
  wire_input $gate A $not_own
  dict set own $group [wire_output $block $gate own_$group]
}

# the ways' valid bits: ways 0 and 1 are bits 31 and 63 of the first tag
# macro, ways 2 and 3 of the second; bits 30 and 62 are their wildcard bits.
# Each valid bit is gated for the filter's loads alone, so that the table
# port still reads the stored entry.
set ways {
  0 u_ingress_filter/u_tag_sram0/u_macro 31 30
  1 u_ingress_filter/u_tag_sram0/u_macro 63 62
  2 u_ingress_filter/u_tag_sram1/u_macro 31 30
  3 u_ingress_filter/u_tag_sram1/u_macro 63 62
}

# sinks of a net behind buffers, as pairs of iterm and the net it sits on
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[sinks_of $out]
      }
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# a macro's group: the tag group on the macro's side of the channel
proc group_of {block macro_name} {
  set macro [$block findInst $macro_name]
  set x [[$macro getBBox] xCenter]
  set west [[[$block findInst spare_tag_west_tie] getBBox] xCenter]
  set east [[[$block findInst spare_tag_east_tie] getBBox] xCenter]
  expr {abs($x - $west) <= abs($x - $east) ? "tag_west" : "tag_east"}
}

set taken {}
set moved_sinks 0
foreach {way macro valid_bit wildcard_bit} $ways {
  set valid [pin_net $block $macro "rd_out\[$valid_bit\]"]
  set wildcard [pin_net $block $macro "rd_out\[$wildcard_bit\]"]
  set group [group_of $block $macro]
  set k [expr {[dict exists $taken $group] ? [dict get $taken $group] : 0}]
  dict set taken $group [expr {$k + 1}]

  set filter_sinks {}
  foreach iterm [sinks_of $valid] {
    set name [[$iterm getInst] getName]
    if {[string match u_ingress_filter/* $name]} {
      lappend filter_sinks $iterm
    } elseif {![string match u_table_port/* $name]} {
      error "eco b1: way $way valid reaches $name, neither filter nor table port"
    }
  }
  if {![llength $filter_sinks]} {
    error "eco b1: way $way valid has no load in the filter"
  }

  # valid and not (wildcard and own), an AOI21 of the inverted valid
  set gate [spare $block $group invx2 $k]
  wire_input $gate A $valid
  set invalid [wire_output $block $gate invalid_$way]
  set gate [spare $block $group aoi21x1 $k]
  wire_input $gate A1 $wildcard
  wire_input $gate A2 [dict get $own $group]
  wire_input $gate B $invalid
  set gated [wire_output $block $gate valid_$way]

  foreach iterm $filter_sinks {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $gated
    incr moved_sinks
  }
  puts "eco b1: way $way, valid [$valid getName] gated in $group for [llength $filter_sinks] filter loads"
}

# supplies of the cells are unchanged; the tie nets keep their remaining loads
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

foreach hook $::env(PRE_DETAIL_ROUTE_TCL) {
  source $hook
}
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
foreach hook $::env(POST_DETAIL_ROUTE_TCL) {
  source $hook
}

# a metal-only change: every cell as in B0, and the grid untouched
set changed 0
set after [cell_state $block]
dict for {name state} $base_cells {
  if {![dict exists $after $name]} {
    puts "eco b1: removed $name"
    incr changed
  } elseif {[dict get $after $name] ne $state} {
    puts "eco b1: changed $name from $state to [dict get $after $name]"
    incr changed
  }
}
foreach name [dict keys $after] {
  if {![dict exists $base_cells $name]} {
    puts "eco b1: added $name"
    incr changed
  }
}
if {$changed} {
  error "eco b1: $changed cells differ from B0"
}
if {[special_shapes $block] != $base_special} {
  error "eco b1: the power grid changed from $base_special to [special_shapes $block] shapes"
}

set file [open $::env(ECO_REPORTS)/spares_used.txt w]
dict for {name master} $used {
  puts $file "$name $master"
}
close $file
set file [open $::env(ECO_REPORTS)/nets_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
puts "eco b1: [dict size $used] spares used, $moved_sinks filter loads moved, [dict size $touched] nets rerouted"

write_db $::env(ECO_ODB)
