set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
source [file join [file dirname [info script]] grid.tcl]
lassign [placement_grid] site_width row_height macro_step

# the egress pair stands at the south end beside the spike input, the tag
# pair at the north end beside the down tree; in each pair the first stands
# west; each sram lies on the grid and less than a site or row from its edges
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set egress [lsort [lsearch -all -inline $srams *egress_sram*]]
set tag [lsort [lsearch -all -inline $srams *tag_sram*]]
if {[llength $egress] != 2 || [llength $tag] != 2 || [llength $srams] != 4} {
  error "sram placement: expected two egress and two tag srams, found $srams"
}

foreach {pair end} [list $egress south $tag north] {
  foreach name $pair side {west east} {
    set master [[$block findInst $name] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [$core xMin]
    if {$side eq "east"} {
      incr x [expr {([$core dx] - $width) / $site_width * $site_width}]
    }
    set y [$core yMin]
    if {$end eq "north"} {
      incr y [expr {([$core dy] - $height) / $macro_step * $macro_step}]
    }
    set orientation $::env(SLICE_[string toupper $side]_ORIENTATION)
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orientation -exact
    puts "sram placement: $name $end $side $orientation at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
}
