# mesh links
set mesh_inputs [get_ports -filter "direction == input" {north_* east_* south_* west_*}]
set mesh_outputs [get_ports -filter "direction == output" {north_* east_* south_* west_*}]
set_input_delay {*}$spike_side -max 640 $mesh_inputs
set_input_delay {*}$spike_side -min 0 $mesh_inputs
set_output_delay {*}$spike_side -max 640 $mesh_outputs
set_output_delay {*}$spike_side -min 0 $mesh_outputs

# core ports
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$spike_side -max 470 $core_inputs
set_input_delay {*}$spike_side -min 0 $core_inputs
set_output_delay {*}$spike_side -max 470 $core_outputs
set_output_delay {*}$spike_side -min 0 $core_outputs

# ahb-lite, with HRESETn
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_side -max 1250 $ahb_inputs
set_input_delay {*}$fabric_side -min 0 $ahb_inputs
set_output_delay {*}$fabric_side -max 1250 $ahb_outputs
set_output_delay {*}$fabric_side -min 0 $ahb_outputs

# scan and the static cluster id; chain 36 is the fabric_clk chain
set spike_scan_in {}
set spike_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend spike_scan_in "scan_in\[$chain\]"
  lappend spike_scan_out "scan_out\[$chain\]"
}
set spike_scan_inputs [get_ports [concat scan_en cluster_id* $spike_scan_in]]
set_input_delay {*}$spike_side -max [expr {0.3 * $spike_period}] $spike_scan_inputs
set_input_delay {*}$spike_side -min 0 $spike_scan_inputs
set_output_delay {*}$spike_side -max [expr {0.3 * $spike_period}] [get_ports $spike_scan_out]
set_output_delay {*}$spike_side -min 0 [get_ports $spike_scan_out]
set_input_delay {*}$fabric_side -max [expr {0.3 * $fabric_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$fabric_side -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric_side -max [expr {0.3 * $fabric_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$fabric_side -min 0 [get_ports {scan_out[36]}]
