# clock wires are routed on m5, not at the platform's average resistance
set_wire_rc -clock -layer M5

# the srams take their clock from the register tree, early by the planned
# amount; the tree builds these pin latencies as skew and then drops them
set early $::env(SLICE_SRAM_CLOCK_EARLY)
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  set_clock_latency [expr {-$early}] [get_pins [get_full_name $inst]/clk]
}
puts "clock prepare: sram clock pins planned $early ps early"
