foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]

# base as it stands
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# gate function without drive strength and threshold
proc function_of {master} {
  set name [$master getName]
  regsub {x[0-9p]+_ASAP7_75t_(R|L|SL)$} $name {} name
  return $name
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$master isBlock]}
}

# a net behind buffers stands for the buffers' source net
proc root_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc gate_key {function inputs} {
  set pairs {}
  foreach {pin net} $inputs {
    lappend pairs "$pin=[$net getId]"
  }
  return "$function [lsort $pairs]"
}

# base gates by function and source nets, so that unchanged logic of the new
# cone is taken from the base instead of copied
set base_gates {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set function [function_of [$inst getMaster]]
  if {[string match BUF* $function]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [root_of [$iterm getNet]]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![llength $inputs]} continue
  set key [gate_key $function $inputs]
  if {![dict exists $base_gates $key]} {
    dict set base_gates $key $outputs
  }
}

# routing opened for changes before any edit, so that the router sees them
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# the new cone
set leaves {}
set gates {}
set registers {}
proc eco_leaf {net kind args} {
  dict set ::leaves $net [list $kind {*}$args]
}
proc eco_gate {name master pins} {
  lappend ::gates [list $name $master $pins]
}
proc eco_register {name net} {
  lappend ::registers [list $name $net]
}
source $::env(CONE_FILE)

# leaves by their drivers in the base; a register that the base lacks stops
# the ECO, since it would need a clock leaf and a place in a scan chain
set mapped {}
dict for {net leaf} $leaves {
  lassign $leaf kind owner pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco patch: no port $owner in the base"
    }
    dict set mapped $net [$bterm getNet]
  } else {
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      error "eco patch: no instance $owner in the base"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco patch: $owner/$pin is not connected in the base"
    }
    dict set mapped $net [$iterm getNet]
  }
}

# gates in order from the leaves: an existing gate of the same function on the
# same nets is reused, any other is created beside the base's cells
set created {}
set touched {}
set reused 0
set serial 0
set pending $gates
while {[llength $pending]} {
  set left {}
  foreach gate $pending {
    lassign $gate name master_name pins
    set master [$db findMaster $master_name]
    set ready 1
    set inputs {}
    set outputs {}
    foreach {pin net} $pins {
      set mterm [$master findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs $pin $net
      } elseif {[dict exists $mapped $net]} {
        lappend inputs $pin [dict get $mapped $net]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend left $gate
      continue
    }
    set roots {}
    foreach {pin net} $inputs {
      lappend roots $pin [root_of $net]
    }
    set key [gate_key [function_of $master] $roots]
    if {[llength $roots] && [dict exists $base_gates $key]} {
      set found [dict get $base_gates $key]
      foreach {pin net} $outputs {
        dict set mapped $net [dict get $found $pin]
      }
      incr reused
      continue
    }
    incr serial
    set inst [odb::dbInst_create $block $master "u_ingress_filter/eco_b0_$serial"]
    lappend created $inst
    foreach {pin net} $inputs {
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] $net
    }
    foreach {pin net} $outputs {
      set new_net [odb::dbNet_create $block "u_ingress_filter/eco_b0_net_${serial}_$pin"]
      [$inst findITerm $pin] connect $new_net
      dict set mapped $net $new_net
      dict set touched [$new_net getName] $new_net
    }
    dict set base_gates $key [lmap {pin net} $outputs {list $pin [dict get $mapped $net]}]
  }
  if {[llength $left] == [llength $pending]} {
    error "eco patch: [llength $left] gates cannot be reached from the leaves"
  }
  set pending $left
}

# registers onto the new cone
set dead {}
set rewired 0
foreach item $registers {
  lassign $item name net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco patch: no register $name in the base"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  set new [dict get $mapped $net]
  if {$old ne "NULL" && [[root_of $old] getId] == [$new getId]} continue
  $iterm disconnect
  $iterm connect $new
  dict set touched [$new getName] $new
  if {$old ne "NULL"} {
    lappend dead [$old getName]
    dict set touched [$old getName] $old
  }
  incr rewired
}

# old gates that drive nothing any more
set removed {}
while {[llength $dead]} {
  set net [$block findNet [lindex $dead end]]
  set dead [lrange $dead 0 end-1]
  if {$net eq "NULL"} continue
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![is_logic $inst] || [lsearch -exact $created $inst] >= 0} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [llength [loads_of [$iterm getNet]]]} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend dead [$input getName]
        dict set touched [$input getName] $input
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco patch: [llength $gates] gates in the new cone, $reused reused, [llength $created] created,\
  [llength $removed] removed, $rewired registers rewired"

# new cells start at the mean of what they connect to
set unplaced $created
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco patch: [llength $left] new cells have no placed neighbour"
  }
  set unplaced $left
}

# legalize the new cells alone: every base cell is locked meanwhile
proc legalize {block base_places} {
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize $block $base_places

# setup repair at the slow corner on the new cells and their nets alone
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] && [string match *eco_b0_* [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer"
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set created {}
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]]} {
    lappend created $inst
  }
}
legalize $block $base_places
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] && [dict get $base_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "eco patch: $moved base cells moved"
}

# supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# reroute what changed: the old wires of every touched net go
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

# the partition flow's own hooks around the router
foreach hook $::env(PRE_DETAIL_ROUTE_TCL) {
  source $hook
}
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
foreach hook $::env(POST_DETAIL_ROUTE_TCL) {
  source $hook
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {[special_shapes $block] != $base_special} {
  error "eco patch: the power grid changed from $base_special to [special_shapes $block] shapes"
}

set file [open $::env(ECO_REPORTS)/cells.txt w]
foreach inst $created {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $file "removed $line"
}
close $file
puts "eco patch: [dict size $touched] nets rerouted"

write_db $::env(ECO_ODB)
