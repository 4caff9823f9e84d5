lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# slow corner of every threshold in use, the sram last
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt $env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# hardened partitions stay instances, timed by their slow view once it exists
set views {}
if {[info exists env(SYNTH_MACRO_VIEWS)]} {
  set views $env(SYNTH_MACRO_VIEWS)
}
foreach view [lsearch -all -inline $views *.lib] {
  read_liberty $view
}

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $env(SYNTH_VT) {
  read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x64.lef
foreach view [lsearch -all -inline $views *.lef] {
  read_lef $view
}

# scan flops are swapped in after the floorplan, so only their plain twins are mapped here
set_dont_use [concat $env(DONT_USE_CELLS) SDF*]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers keep their names and polarity for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay modules so that cells count by unit
set_keep_hierarchy -all -across

set boxes {}
if {[info exists env(SYNTH_MACROS)]} {
  foreach module $env(SYNTH_MACROS) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$sources
link_design $top

# clock gates instantiated behind the clock_gate wrapper stay as written
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set_dont_touch $cell
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
