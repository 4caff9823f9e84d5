# core port on the south edge, facing the core
set south {}
foreach port [get_ports core_*] {
  lappend south [get_name $port]
}
set_io_pin_constraint -pin_names $south -region bottom:*

# trees, table access, clock, reset, static and scan pins on the north edge,
# facing the channel where the top keeps its logic
set north {}
foreach port [get_ports {up_* down_* cfg_* spike_clk spike_rst_n slice_id* cluster_id* scan_*}] {
  lappend north [get_name $port]
}
set_io_pin_constraint -pin_names $north -region top:*
