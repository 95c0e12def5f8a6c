# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 and TopMetal2 mesh, with the Metal1 rails joined straight to TopMetal1. The TopMetal2
# straps carry the supply from the six edge taps across the die, so they are four times as wide as
# TopMetal1's: at 6 um the drop reached 3.1% at the centre of partition 1. Wider TopMetal1 straps
# would take their via stacks through the strip below the partitions, which global routing needs.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(HACC_TOP_TM1_WIDTH) \
  -pitch $::env(HACC_TOP_TM1_PITCH) -offset $::env(HACC_TOP_TM1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width 24.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TOP MACROS
# Their supply pins run upright on Metal4, so Metal5 straps cross them and are joined to TopMetal1.
# The pitch is short enough that every pin segment, the shortest being 19 um, meets a strap of its net.
define_pdn_grid -name memories -macro -cells $::env(HACC_TOP_MACRO_MASTERS) -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 1.8 -pitch 12.6 -offset 3.0
add_pdn_stripe -grid memories -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 straps; the mesh's TopMetal2 crosses them and takes the vias.
define_pdn_grid -name partitions -macro -cells $::env(HACC_PARTITION_MASTER) -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
