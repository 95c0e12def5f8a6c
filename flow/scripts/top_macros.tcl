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
set x [expr {$core_x0 + $gap}]
foreach inst $ordered width $widths {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_y0 + floor(($core_y1 - $height - $core_y0) / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list [on_grid $x 0.48] $y] -orientation R0
  set x [expr {$x + $width + $gap}]
}
