source $::env(HACC_SCRIPTS)/scan_swap.tcl
source $::env(HACC_SCRIPTS)/partition_pins.tcl
