read_db $::env(RESULTS_DIR)/$::env(HACC_STAGE_DB)
write_def $::env(HACC_DEF)
