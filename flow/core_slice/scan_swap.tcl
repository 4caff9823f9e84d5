set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# every plain flop becomes its scan twin under the same name, with the enable
# from the port; the twin has two more pins, so the cell is made anew, and the
# scan inputs stay open until the chains are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge size suffix]} continue
  set twin [$db findMaster SDF${edge}${size}_$suffix]
  if {$twin eq "NULL"} {
    error "scan swap: [$master getName] has no scan twin"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan swap: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"
