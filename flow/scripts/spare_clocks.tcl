# Each spare flop joins the clock net of the nearest functional flop, before the chains are stitched,
# so that it is a sink of the tree and a member of that clock's chains.

set block [ord::get_db_block]

set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $clock]
  }
}
if {![llength $flops]} { utl::error FLW 973 "no clocked flop to take a clock from" }

foreach spare $spares {
  lassign [$spare getLocation] spare_x spare_y
  set nearest ""
  foreach flop $flops {
    lassign $flop x y clock
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set spare_clock $clock
    }
  }
  [$spare findITerm CLK] connect $spare_clock
}
utl::info FLW 974 "[llength $spares] spare flops joined their neighbours' clocks"
