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

# outputs keep their old value this long after the registers' mean clock
# arrival and the hold uncertainty, in both modes, and the top's hold repair
# counts on it (Partition port budgets, Output hold floors)
set core_out_hold 35
set tree_out_hold 25
set scan_out_hold 20
