create_clock -name spike_clk -period $spike_period [get_ports spike_clk]
set_clock_uncertainty -setup 35 [get_clocks spike_clk]
set_clock_uncertainty -hold 8 [get_clocks spike_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram has a typical view only, so it gets twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# loads
set_load 10 [all_outputs]
