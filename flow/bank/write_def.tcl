read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(DEF_FILE)
