read_db $::env(DEF_ODB)
write_def $::env(DEF_FILE)
