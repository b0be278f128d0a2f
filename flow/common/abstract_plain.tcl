foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(ABSTRACT_DEF)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
