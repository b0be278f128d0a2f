foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)
read_sdc $::env(VIEWS_SDC)

source $::env(VIEWS_RC)
estimate_parasitics -placement

write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_FILE)
