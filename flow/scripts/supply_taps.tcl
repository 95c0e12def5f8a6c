# Six supply taps a rail on TopMetal2, three on each long edge at a sixth, a half and five sixths of the
# width. Each is a pin on the rail's strap nearest that edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set tap_length [expr {int(20.0 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {[$wire getDX] < [$die dx] / 2} continue
      lappend straps [list [$wire yMin] [$wire yMax]]
    }
  }
  if {![llength $straps]} { utl::error FLW 960 "no TopMetal2 strap on $net_name" }
  set straps [lsort -integer -index 0 $straps]

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  $bterm setSpecial
  $bterm setSigType [$net getSigType]
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap y0 y1
    foreach share {1 3 5} {
      set x [expr {[$die xMin] + [$die dx] * $share / 6}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$x - $tap_length / 2}] $y0 [expr {$x + $tap_length / 2}] $y1
      $bpin setPlacementStatus FIRM
    }
  }
  utl::info FLW 961 "$net_name: [llength [$bterm getBPins]] taps"
}
