foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# The routed block is timed with its tree and its extracted wires, so that the view carries the clock
# pin's insertion delay for the top's tree. The SPEF is read after the SDC, whose set_load it must follow.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_FILE)
