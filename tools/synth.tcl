set design $::env(DESIGN_NAME)
set results $::env(SYNTH_RESULTS_DIR)
set reports $::env(SYNTH_REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# libraries, slow corner, first one sets the units
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# registers keep their names, polarity and count, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hardened blocks stay as instances
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set read_args {}
foreach module $blackboxes {
  lappend read_args -blackbox $module
}
read_rtl -top $design {*}$read_args {*}$::env(VERILOG_FILES)

# Logic is optimised over the module borders and then grouped back into its modules, so that every cell
# carries its unit's name for the floorplan. Kept borders (-in_place) cost the tile 250 ps.
if {[info exists ::env(SYNTH_UNIT_NAMES)] && $::env(SYNTH_UNIT_NAMES)} {
  set_keep_hierarchy -all -across
}

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

synthesize -stages $results/stages

report_results
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist -flat -paths $results/synth.v
