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

set summary {}
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set outputs [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    dict set outputs $chain $bterm
  }
}
foreach chain [lsort -integer [dict keys $outputs]] {
  set bterm [dict get $outputs $chain]

  # the chain as stitched, traced back from its output through buffers;
  # chains that come out of a partition are the partition's own
  set net [$bterm getNet]
  set inst [scan_driver $net]
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set inst [scan_driver [[$inst findITerm A] getNet]]
  }
  if {$inst eq "" || ![string match SDF* [[$inst getMaster] getName]]} continue
  set order {}
  while {1} {
    set order [linsert $order 0 $inst]
    set net [[$inst findITerm SI] getNet]
    set source $net
    set inst [scan_driver $net]
    while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      set inst [scan_driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq "" || ![string match SDF* [[$inst getMaster] getName]]} break
    if {[llength $order] > 100000} {
      error "scan restitch: chain $chain does not end"
    }
  }

  # leaves in the order of their first flop
  set leaves [dict create]
  foreach inst $order {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set new_order {}
  dict for {leaf members} $leaves {
    lappend new_order {*}$members
  }

  # the chain's last flop stays last: it is no synchronizer's first stage,
  # and its output keeps the path to the scan output
  if {[lindex $new_order end] ne [lindex $order end]} {
    set tail [lindex $order end]
    set at [lsearch -exact $new_order $tail]
    set new_order [concat [lreplace $new_order $at $at] [list $tail]]
  }

  set net $source
  set crossings 0
  set previous ""
  foreach inst $new_order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr crossings
    }
    set previous $inst
    puts $chain_file "$chain [$inst getName]"
  }
  lappend summary [format "chain %d: %d flops on %d leaves, %d hops between leaves" $chain [llength $new_order] \
    [dict size $leaves] $crossings]
}
close $chain_file

# buffers left driving nothing
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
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
lappend summary "$buffers buffers left without a load removed"
foreach line $summary {
  puts "scan restitch: $line"
}
