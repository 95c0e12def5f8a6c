# Partitions in a row above the south edge, west to east by name, with equal channels between them.
# Top macros along the north edge with their pins facing south, spread evenly across the width.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]

proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

# PARTITIONS
set named [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(HACC_PARTITION_MASTER)} { list [$inst getName] $inst } else continue
}]
set partitions [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
if {[llength $partitions] != 4} {
  utl::error FLW 940 "expected 4 instances of $::env(HACC_PARTITION_MASTER), found [llength $partitions]"
}
set width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set channel $::env(HACC_PARTITION_CHANNEL)
set row [expr {4 * $width + 3 * $channel}]
set x [on_grid [expr {$core_x0 + ($core_x1 - $core_x0 - $row) / 2}] 0.48]
set y [expr {$core_y0 + ceil(($die_y0 + $::env(HACC_PARTITION_BOTTOM) - $core_y0) / 3.78) * 3.78}]
# Each step is rounded down to the site grid, so that no channel exceeds its width.
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set x [expr {floor(($x + $width + $channel) / 0.48 + 1e-6) * 0.48}]
}

# TOP MACROS
set top_macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(HACC_TOP_MACRO_MASTERS)} { set inst } else continue
}]
set ordered {}
foreach pattern $::env(HACC_TOP_MACRO_ORDER) {
  set matched [lmap inst $top_macros {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { set inst } else continue
  }]
  if {[llength $matched] != 1} {
    utl::error FLW 941 "top macro pattern $pattern matches [llength $matched] instances"
  }
  lappend ordered [lindex $matched 0]
}
set widths [lmap inst $ordered { expr {[[$inst getMaster] getWidth] / double($dbu)} }]
set gap [expr {($core_x1 - $core_x0 - [tcl::mathop::+ {*}$widths]) / ([llength $ordered] + 1)}]

# A halo edge that runs through a core TopMetal1 strap cuts the strap short, and the grid then leaves a
# piece of it narrower than the layer's minimum width between the halo and the core's north edge
# (TM1.a, seen at sign-off on frame macro 0). Each macro therefore moves east, a site at a time, until
# both halo edges clear every strap by the layer's minimum spacing.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm1_space [expr {[$tm1 getSpacing] / double($dbu)}]
set halo $::env(HACC_MACRO_HALO)
proc clear_of_straps {edge} {
  upvar core_x0 core_x0 tm1_space space
  set pitch $::env(HACC_TOP_TM1_PITCH)
  set half [expr {$::env(HACC_TOP_TM1_WIDTH) / 2.0}]
  set centre [expr {$core_x0 + $::env(HACC_TOP_TM1_OFFSET)}]
  set k [expr {round(($edge - $centre) / $pitch)}]
  foreach j [list [expr {$k - 1}] $k [expr {$k + 1}]] {
    set strap [expr {$centre + $j * $pitch}]
    if {abs($edge - $strap) < $half + $space} { return 0 }
  }
  return 1
}
set x [expr {$core_x0 + $gap}]
foreach inst $ordered width $widths {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_y0 + floor(($core_y1 - $height - $core_y0) / 3.78) * 3.78}]
  # place_macro aligns the macro's pins to the tracks, so each trial is read back from the database.
  set wanted [on_grid $x 0.48]
  set moves 0
  while 1 {
    # place_macro locks what it places: unlock before a further trial.
    if {$moves} { $inst setPlacementStatus PLACED }
    place_macro -macro_name [$inst getName] -location [list [expr {$wanted + $moves * 0.48}] $y] -orientation R0
    set placed [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    if {[clear_of_straps [expr {$placed - $halo}]] && [clear_of_straps [expr {$placed + $width + $halo}]]} break
    if {[incr moves] > 40} { utl::error FLW 942 "no place for [$inst getName] clear of the TopMetal1 straps" }
  }
  if {$moves} {
    utl::info FLW 943 "[$inst getName] at x [format %.2f $placed], [format %.2f [expr {$moves * 0.48}]] um east, clear of the TopMetal1 straps"
  }
  set x [expr {$x + $width + $gap}]
}
