read_db $::env(RESULTS_DIR)/$::env(HACC_STAGE_DB)
write_verilog $::env(HACC_NETLIST)
