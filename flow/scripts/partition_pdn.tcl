# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails joined straight to TopMetal1 straps, which are the partition's supply pins and are
# reached from the top's TopMetal2. Metal5 straps in this grid stop the rail vias from being made (the
# grid builder then reports the whole core as an unconnected channel), so Metal5 stays over the banks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supply pins run upright on Metal4, so Metal5 straps cross them and take the vias. The
# pitch is short enough that every pin segment, the shortest being 19 um, meets a strap of its net.
define_pdn_grid -name banks -macro -cells $::env(HACC_BANK_MASTER) -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 1.8 -pitch 12.6 -offset 3.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
