source $::env(HACC_SCRIPTS)/spare_tree.tcl

# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the constraints are read again before timing repair. Reading them creates the clocks anew
# as ideal clocks, so they are propagated again before any timing is read.
set ::clock_tree_built 1
read_sdc $::env(HACC_FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM HOLD MARGIN
# Against extraction, the estimates of the later stages see the SRAMs' write data up to 0.2 ns later
# than their clocks, so hold into the SRAM inputs alone is repaired with a larger uncertainty, which
# replaces the clock's own at these pins. The flow's later constraints carry it; timing views and
# sign-off read the committed constraints.
if {[info exists ::env(HACC_SRAM_HOLD_UNCERTAINTY)]} {
  set_clock_uncertainty -hold $::env(HACC_SRAM_HOLD_UNCERTAINTY) [get_pins -hierarchical */A_CLK]
}

if {[info exists ::env(HACC_PARTITION_LATENCY_CELL)]} {
  source $::env(HACC_SCRIPTS)/partition_latency.tcl
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
