create_clock -name spike_clk -period $spike_period [get_ports spike_clk]
set_clock_uncertainty -setup 35 [get_clocks spike_clk]
set_clock_uncertainty -hold 8 [get_clocks spike_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# the clocks are asynchronous and meet only in the configuration bridge and the
# reset handshake, behind two-stage synchronizers; each crossing is bounded to
# one spike_clk period so that the synchronizer sees a settled value, and has
# no hold check because the edges have no fixed relation
set_max_delay 1176 -ignore_clock_latency -from [get_clocks spike_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks spike_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks spike_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks spike_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram has a typical view only, so it gets twice the derate of the cells;
# it is seen only where the partitions are timed flat, not behind their views
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {spike_clk fabric_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" {north_* east_* south_* west_*}]

# spike_rst_n is asynchronous and shared by every hub of the mesh; it has no
# budget of its own and is only bounded into its synchronizer in reset_sync
set_input_delay -clock spike_clk 0 [get_ports spike_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports spike_rst_n]
set_false_path -hold -from [get_ports spike_rst_n]
