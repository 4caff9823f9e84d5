# core port on the south edge, facing the core, within a fixed span: the
# top's columns are set so that the southeast copy's core pins clear the
# keep-out, and a span left to the placer moved 5.8 um east when the port
# budgets changed, which the top's floorplan could no longer take
set south {}
foreach port [get_ports core_*] {
  lappend south [get_name $port]
}
set_io_pin_constraint -pin_names $south -region bottom:32.0-41.1

# trees, table access, clock, reset, static and scan pins on the north edge,
# facing the channel where the top keeps its logic
set north {}
foreach port [get_ports {up_* down_* cfg_* spike_clk spike_rst_n slice_id* cluster_id* scan_*}] {
  lappend north [get_name $port]
}
set_io_pin_constraint -pin_names $north -region top:*
