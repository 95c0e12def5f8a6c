# The router's own antenna repair passed Metal4 wires from partition pins that sign-off fails: the
# partition's LEF states the gate area of many inputs on Metal5 only, and sign-off counts it on the
# Metal4 pin as well. A diode is therefore placed beside each partition input before global routing,
# so that the wire from the pin reaches a diode below Metal5. Each gate that a partition drives gets
# a diode too, because the partition's driver joins the top's wire on Metal4 at the lowest.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(HACC_DIODE_CELL)]
if {$diode_master eq "NULL"} { utl::error FLW 992 "no diode cell $::env(HACC_DIODE_CELL)" }
set space [expr {round($::env(HACC_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set half_width [expr {[$diode_master getWidth] / 2}]

set ::hacc_diode_count 0
proc hacc_add_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "partition_diode_$::hacc_diode_count"]
  incr ::hacc_diode_count
  [$diode findITerm $::env(HACC_DIODE_PIN)] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# PARTITION INPUTS AND THE GATES THEY DRIVE
set input_diodes 0
set gate_diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::env(HACC_PARTITION_MASTER)} continue
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $half_width}]
      set y [expr {[$pin_box yMax] < [$outline yMax] ? [$pin_box yMin] : [$outline yMax] + $space}]
      hacc_add_diode $block $diode_master $net $x $y
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || [$master getName] eq $::env(HACC_PARTITION_MASTER)
            || [$master getType] eq "CORE_ANTENNACELL"} continue
        set load_box [$inst getBBox]
        hacc_add_diode $block $diode_master $net [$load_box xMin] [$load_box yMin]
        incr gate_diodes
      }
    }
  }
}
utl::info FLW 993 "$input_diodes diodes at partition inputs, $gate_diodes at gates that partitions drive"

global_connect
detailed_placement
check_placement
