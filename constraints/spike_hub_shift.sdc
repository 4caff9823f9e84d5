set spike_period 10000
set fabric_period 10000
source constraints/spike_hub_common.sdc

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set spike_side [at_mean_arrival spike_clk]
set fabric_side [at_mean_arrival fabric_clk]

# every port has 30% of the shift period, on the clock of its logic
proc shift_ports {ports domain} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    set fabric [expr {[string match ahb_* $name] || $name in {scan_in[36] scan_out[36]}}]
    if {$name ne "spike_rst_n" && $fabric == ($domain eq "fabric")} {
      lappend found $port
    }
  }
  return $found
}
set_input_delay {*}$spike_side -max 3000 [shift_ports [all_inputs -no_clocks] spike]
set_input_delay {*}$spike_side -min 0 [shift_ports [all_inputs -no_clocks] spike]
set_output_delay {*}$spike_side -max 3000 [shift_ports [all_outputs] spike]
set_output_delay {*}$spike_side -min 0 [shift_ports [all_outputs] spike]
set_input_delay {*}$fabric_side -max 3000 [shift_ports [all_inputs -no_clocks] fabric]
set_input_delay {*}$fabric_side -min 0 [shift_ports [all_inputs -no_clocks] fabric]
set_output_delay {*}$fabric_side -max 3000 [shift_ports [all_outputs] fabric]
set_output_delay {*}$fabric_side -min 0 [shift_ports [all_outputs] fabric]
