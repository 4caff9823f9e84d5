read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# ports left out
if {[info exists ::env(DROP_PORTS)]} {
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(DROP_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
}

# a damaged copy for the check's own test: the first AND gate of the unit
# behind an XOR gate becomes the OR gate with the same pins
proc driven_by_xor {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match X*OR* [[[$other getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}
if {[info exists ::env(FAULT_UNIT)]} {
  set target ""
  foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match $::env(FAULT_UNIT)/* $name]} continue
    set inst [$block findInst $name]
    if {![regexp {^AND(\d+x\d+_.*)$} [[$inst getMaster] getName] -> rest]} continue
    if {[driven_by_xor $inst]} {
      set target $inst
      break
    }
  }
  if {$target eq ""} {
    error "write netlist: no AND gate behind an XOR gate in $::env(FAULT_UNIT)"
  }
  set twin [$db findMaster OR$rest]
  if {$twin eq "NULL"} {
    error "write netlist: [[$target getMaster] getName] has no OR twin"
  }
  puts "write netlist: [$target getName] [[$target getMaster] getName] -> [$twin getName]"
  $target swapMaster $twin
}

# physical cells have no function
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
