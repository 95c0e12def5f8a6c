source $::env(HACC_SCRIPTS)/spare_clocks.tcl
source $::env(HACC_SCRIPTS)/scan_stitch.tcl
