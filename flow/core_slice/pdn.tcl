add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# m1 rails under the rows, m4 and m5 straps on their tracks; the supply pins
# are windows on the m5 straps, made after the grid (supply_pins.tcl)
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins

# the m4 straps are one track wide and lie between two rails: a wider strap, or
# one over a rail, blocks the via stacks from the rails up to m5
add_pdn_stripe -grid core_grid -layer M4 -width 0.024 -pitch 6.48 -offset 2.796 -spacing 3.192 -snap_to_grid
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -pitch 6.48 -offset 2.7 -spacing 3.096 -snap_to_grid
add_pdn_connect -grid core_grid -layers {M1 M5}
add_pdn_connect -grid core_grid -layers {M4 M5}

# the m5 straps run on over the srams and take their m4 rails
define_pdn_grid -name sram_grid -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {M4 M5}
