# Banks stacked north of the logic region: A lo (MX), pin channel, B lo (R0), A hi (MX), pin channel,
# B hi (R0). Mirrored banks have their pins on the north edge, so each pair faces its channel.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SITE AND ROW PITCH
set rows [$block getRows]
if {[llength $rows] == 0} {
  utl::error FLW 904 "no rows in the floorplan"
}
set site [[lindex $rows 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# BANKS BY QUERY
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(HACC_BANK_MASTER)} { lappend banks $inst }
}
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected 4 instances of $::env(HACC_BANK_MASTER), found [llength $banks]"
}
set ordered {}
foreach pattern $::env(HACC_BANK_ORDER) {
  set matched [lmap inst $banks {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { set inst } else continue
  }]
  if {[llength $matched] != 1} {
    utl::error FLW 902 "bank pattern $pattern matches [llength $matched] instances"
  }
  lappend ordered [lindex $matched 0]
}

# STACK FROM THE NORTH EDGE
set master [[lindex $ordered 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set x [expr {$core_x0 + round(($core_x1 - $core_x0 - $width) / 2 / $site_width) * $site_width}]
set channel $::env(HACC_PIN_CHANNEL)

# Each position is rounded down to the row grid, working south from the top bank, so banks never overlap.
proc snap_to_row {y} {
  upvar core_y0 core_y0 row_height row_height
  expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}
}
set y_b_hi [snap_to_row [expr {$core_y1 - $height}]]
set y_a_hi [snap_to_row [expr {$y_b_hi - $channel - $height}]]
set y_b_lo [snap_to_row [expr {$y_a_hi - $height - $::env(HACC_BANK_SPACE)}]]
set y_a_lo [snap_to_row [expr {$y_b_lo - $channel - $height}]]

foreach inst $ordered y [list $y_a_lo $y_b_lo $y_a_hi $y_b_hi] orient {MX R0 MX R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
utl::info FLW 903 "banks placed at x $x, logic region [format %.1f [expr {$y_a_lo - $core_y0}]] um high"
