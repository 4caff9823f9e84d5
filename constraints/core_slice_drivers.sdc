# the top's port buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports spike_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
