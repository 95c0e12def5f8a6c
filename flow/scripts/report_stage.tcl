# Timing of a saved stage at one corner, as sign-off reads it: one corner loaded, the project's
# constraints read again (the flow's own copy names the slow library), clocks propagated once the tree
# is built, and parasitics from the placement, the global routes or extraction.

set corner $::env(HACC_CORNER)
set stage_db $::env(HACC_STAGE_DB)
set stage [string index $stage_db 0]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage_db
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(HACC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 5 && [info exists ::env(HACC_EXTRACT)]} {
  # Extracted values reach the timer only through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/[file rootname $stage_db]_report.spef
  write_spef $spef
  read_spef $spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# FIGURES
puts [format "STAGE %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  [file rootname $stage_db] $corner [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
report_design_area

# PATHS
set paths [expr {[info exists ::env(HACC_PATHS)] ? $::env(HACC_PATHS) : 20}]
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -sort_by_slack -digits 3
if {$stage >= 4} {
  report_clock_skew
  report_clock_latency
}
