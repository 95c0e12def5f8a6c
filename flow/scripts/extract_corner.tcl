read_db $::env(RESULTS_DIR)/$::env(HACC_STAGE_DB)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HACC_RCX_RULES)
write_spef $::env(HACC_SPEF)
