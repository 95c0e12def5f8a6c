# Each histogram port's buffer stands straight above its pin, in the rows of the strip below the
# partitions, and is fixed there. Left to global placement, a sixth of them were pushed along the strip,
# up to 270 um from their pins, and the wires back to the pins overflowed the strip's horizontal
# tracks (global routing of run top-tm1 stopped with 2,739 overflows there).

set block [ord::get_db_block]

# The rows below the partitions, lowest first
set partition_bottoms [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(HACC_PARTITION_MASTER)} { [$inst getBBox] yMin } else continue
}]
if {![llength $partition_bottoms]} { utl::error FLW 959 "no instance of $::env(HACC_PARTITION_MASTER)" }
set bottom [tcl::mathfunc::min {*}$partition_bottoms]
set strip {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bottom} { lappend strip [list [$box yMin] $row] }
}
if {![llength $strip]} { utl::error FLW 960 "no row below the partitions" }
set strip [lmap pair [lsort -integer -index 0 $strip] { lindex $pair 1 }]

# Occupied spans in each row, by index, starting with the cells fixed before placement (spare groups)
set taken [lrepeat [llength $strip] {}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set index -1
  foreach row $strip {
    incr index
    set row_box [$row getBBox]
    if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
    lset taken $index [concat [lindex $taken $index] [list [list [$box xMin] [$box xMax]]]]
  }
}
set fixed 0
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match hist_* [$bterm getName]]} { $bterm getName } else continue
}]]
foreach name $ports {
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { utl::error FLW 961 "port $name has [llength $iterms] loads, not its one buffer" }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    utl::error FLW 962 "port $name drives [$inst getName], not a buffer"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set placed 0
  set index -1
  foreach row $strip {
    incr index
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / double($site)) * $site}]
    set row_box [$row getBBox]
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
    set free 1
    foreach span [lindex $taken $index] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
    }
    if {!$free} continue
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    # setLocation places the lower left corner, whatever the orientation
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lset taken $index [concat [lindex $taken $index] [list [list $x [expr {$x + $width}]]]]
    set placed 1
    incr fixed
    break
  }
  if {!$placed} { utl::error FLW 963 "no room above pin $name in the strip below the partitions" }
}
utl::info FLW 964 "$fixed histogram port buffers fixed above their pins in [llength $strip] rows"
