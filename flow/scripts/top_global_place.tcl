source $::env(HACC_SCRIPTS)/reset_sync.tcl
source $::env(HACC_SCRIPTS)/spare_clocks.tcl
source $::env(HACC_SCRIPTS)/scan_stitch.tcl
source $::env(HACC_SCRIPTS)/port_buffers.tcl
source $::env(HACC_SCRIPTS)/south_buffers.tcl
