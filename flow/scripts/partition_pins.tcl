# Histogram pins on the south edge in lane order, each lane's 12 input bits beside its 16 output bits
# and centred on the lane, hist_in_valid at the centre. Descriptor pins over the west side gap, control
# and test pins over the east one, clear of the banks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set layer $::env(HACC_PIN_LAYER)
set pitch $::env(HACC_PIN_PITCH)

proc bits {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}

proc place_row {names x_start y} {
  upvar layer layer pitch pitch
  set x $x_start
  foreach name $names {
    set x_track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $layer -location [list $x_track $y] -pin_size {0.30 1.20} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# SOUTH
set lanes 8
set lane_width [expr {($core_x1 - $core_x0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 12} {incr bit} { lappend names "hist_in_data\[[expr {12 * $lane + $bit}]\]" }
  for {set bit 0} {$bit < 16} {incr bit} { lappend names "hist_out_data\[[expr {16 * $lane + $bit}]\]" }
  set centre [expr {$core_x0 + ($lane + 0.5) * $lane_width}]
  place_row $names [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}] 0.0
}
place_row hist_in_valid [expr {($core_x0 + $core_x1) / 2.0}] 0.0

# NORTH
set descriptor [concat [bits zone_index*] [bits zone_source\\\[*] zone_source_valid [bits zone_weight*] zone_bank]
set control [concat clk rst_n clock_enable bist_start bist_done [bits bist_fail*] scan_en test_mode \
  [bits scan_in*] [bits scan_out*]]
set bank [[ord::get_db] findMaster $::env(HACC_BANK_MASTER)]
set gap [expr {($core_x1 - $core_x0 - [$bank getWidth] / double($dbu)) / 2}]
place_row $descriptor [expr {$core_x0 + ($gap - ([llength $descriptor] - 1) * $pitch) / 2.0}] $die_y1
place_row $control [expr {$core_x1 - ($gap + ([llength $control] - 1) * $pitch) / 2.0}] $die_y1

# every pin placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { utl::error FLW 920 "pin [$bterm getName] has no place" }
}
