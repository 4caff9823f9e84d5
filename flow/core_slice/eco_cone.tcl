foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# registers whose next state changed, by name without the cell type suffix
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]
  foreach pattern $::env(ECO_REGISTERS) {
    if {[string match $pattern $name]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} {
  error "eco cone: no register matches $::env(ECO_REGISTERS)"
}

# fan-in cones back to registers, macros and ports; every leaf is named by
# its driver, since net names differ between the two netlists
set gates {}
set leaves {}
set stack {}
foreach inst $registers {
  lappend stack [[$inst findITerm D] getNet]
}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set name [$net getName]
  if {[dict exists $gates $name] || [dict exists $leaves $name]} continue
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    dict set leaves $name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "eco cone: net $name has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set leaves $name [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    if {[$iterm isInputSignal]} {
      lappend stack [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set gates [[$iterm getNet] getName] [list [$inst getName] [$master getName] $pins]
    }
  }
}

# one line a leaf, gate and register
set file [open $::env(CONE_FILE) w]
dict for {net leaf} $leaves {
  puts $file [list eco_leaf $net {*}$leaf]
}
set written {}
dict for {net gate} $gates {
  lassign $gate name master pins
  if {[dict exists $written $name]} continue
  dict set written $name 1
  puts $file [list eco_gate $name $master $pins]
}
foreach inst [lsort [lmap inst $registers {$inst getName}]] {
  puts $file [list eco_register $inst [[[[$block findInst $inst] findITerm D] getNet] getName]]
}
close $file
puts "eco cone: [llength $registers] registers, [dict size $written] gates, [dict size $leaves] leaves"
