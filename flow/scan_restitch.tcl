# once the tree stands, each chain is taken leaf by leaf: the flops of one
# leaf net follow each other in the order of the leaf's first flop in the
# chain as stitched, so that most shift paths stay inside one leaf, where the
# skew is a few ps and the path needs no hold delay
set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# the clock port behind a flop, through the tree's buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the chains as stitched, traced back from their outputs through buffers and
# inverters to a scan input or a partition's scan output; a chain with no top
# flop behind its partition is left alone
set outputs [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    dict set outputs $chain $bterm
  }
}
set orders [dict create]
set sources [dict create]
foreach chain [lsort -integer [dict keys $outputs]] {
  set inst [scan_driver [[dict get $outputs $chain] getNet]]
  while {$inst ne "" && [repeater $inst]} {
    set inst [scan_driver [[$inst findITerm A] getNet]]
  }
  if {$inst eq "" || ![string match SDF* [[$inst getMaster] getName]]} continue
  set order {}
  while {1} {
    set order [linsert $order 0 $inst]
    set net [[$inst findITerm SI] getNet]
    set source $net
    set inst [scan_driver $net]
    while {$inst ne "" && [repeater $inst]} {
      set inst [scan_driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq "" || ![string match SDF* [[$inst getMaster] getName]]} break
    if {[llength $order] > 100000} {
      error "scan restitch: chain $chain does not end"
    }
  }
  dict set orders $chain $order
  dict set sources $chain $source
}

# leaves shared by several chains go whole to one of them where they fit:
# first to the chain that holds most of the leaf, then the rest flop by flop
# to the chains that hold part of it, and last to the nearest chain of the
# same clock. Every chain keeps its length and its last flop, which is no
# synchronizer's first stage.
set members [dict create]
set holder [dict create]
set room [dict create]
set clocks [dict create]
dict for {chain order} $orders {
  dict set room $chain [expr {[llength $order] - 1}]
  dict set clocks $chain [clock_root [lindex $order end]]
  foreach inst [lrange $order 0 end-1] {
    dict lappend members [leaf $inst] $inst
    dict set holder $inst $chain
  }
}
set pairs {}
dict for {name flops} $members {
  set counts [dict create]
  foreach inst $flops {
    dict incr counts [dict get $holder $inst]
  }
  dict for {chain count} $counts {
    lappend pairs [list $count $name $chain]
  }
}
set owner [dict create]
set taken [dict create]
foreach pair [lsort -integer -decreasing -index 0 $pairs] {
  lassign $pair count name chain
  if {[dict exists $taken $name]} continue
  set size [llength [dict get $members $name]]
  if {$size > [dict get $room $chain]} continue
  foreach inst [dict get $members $name] {
    dict set owner $inst $chain
  }
  dict incr room $chain -$size
  dict set taken $name 1
}
set split 0
foreach pair [lsort -integer -decreasing -index 0 $pairs] {
  lassign $pair count name chain
  if {[dict exists $taken $name]} continue
  foreach inst [dict get $members $name] {
    if {[dict exists $owner $inst] || [dict get $room $chain] == 0} continue
    dict set owner $inst $chain
    dict incr room $chain -1
  }
}
dict for {name flops} $members {
  if {[dict exists $taken $name]} continue
  incr split
  foreach inst $flops {
    if {[dict exists $owner $inst]} continue
    lassign [centre $inst] x y
    set clock [clock_root $inst]
    set best ""
    dict for {chain order} $orders {
      if {[dict get $room $chain] == 0 || [dict get $clocks $chain] ne $clock} continue
      foreach other $order {
        lassign [centre $other] x1 y1
        set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $chain
        }
      }
    }
    dict set owner $inst $nearest
    dict incr room $nearest -1
  }
}

# each chain's leaves in the order of their first flop in the chain as
# stitched, and the last flop's leaf last; a leaf new to the chain goes beside
# the chain's nearest old flop
set positions [dict create]
dict for {chain order} $orders {
  set index 0
  foreach inst $order {
    dict set positions $inst $index
    incr index
  }
}
set assigned [dict create]
dict for {inst chain} $owner {
  dict lappend assigned $chain $inst
}
set summary {}
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $chain]
  set tail [lindex $order end]
  set placed {}
  foreach inst [expr {[dict exists $assigned $chain] ? [dict get $assigned $chain] : {}}] {
    lappend placed [list [dict get $positions $inst] $inst]
  }
  set leaves [dict create]
  foreach item [lsort -integer -index 0 $placed] {
    set inst [lindex $item 1]
    dict lappend leaves [leaf $inst] $inst
  }
  set keyed {}
  dict for {name flops} $leaves {
    set key ""
    if {$name eq [leaf $tail]} {
      set key [llength $order]
    }
    foreach inst $flops {
      if {$key ne ""} break
      if {[dict get $holder $inst] == $chain} {
        set key [dict get $positions $inst]
        break
      }
    }
    if {$key eq ""} {
      lassign [centre [lindex $flops 0]] x y
      set best ""
      foreach other $order {
        lassign [centre $other] x1 y1
        set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set key [expr {[dict get $positions $other] + 0.5}]
        }
      }
    }
    lappend keyed [list $key $flops]
  }
  set new_order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend new_order {*}[lindex $item 1]
  }
  lappend new_order $tail

  set net [dict get $sources $chain]
  set crossings 0
  set previous ""
  foreach inst $new_order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne "" && [leaf $previous] ne [leaf $inst]} {
      incr crossings
    }
    set previous $inst
    puts $chain_file "$chain [$inst getName]"
  }
  lappend summary [format "chain %d: %d flops on %d leaves, %d hops between leaves" $chain [llength $new_order] \
    [llength [lsort -unique [lmap inst $new_order {leaf $inst}]]] $crossings]
}
close $chain_file
lappend summary "$split leaves split between chains"

# buffers and inverters left driving nothing; spare cells drive nothing on
# purpose and are kept
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![repeater $inst] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr buffers
    }
  }
}
lappend summary "$buffers buffers and inverters left without a load removed"
foreach line $summary {
  puts "scan restitch: $line"
}
