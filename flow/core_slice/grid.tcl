# the placement grid in database units: site width, row height, and the step
# on which an sram lies on both the rows and the m4 tracks of its pins
proc placement_grid {} {
  set db [ord::get_db]
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  set width [$site getWidth]
  set height [$site getHeight]
  set pitch [[[$db getTech] findLayer M4] getPitch]
  set a $height
  set b $pitch
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  list $width $height [expr {$height * $pitch / $a}]
}
