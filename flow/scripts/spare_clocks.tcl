# Each spare flop joins the clock of the nearest functional flop, before the chains are stitched, so
# that it is a sink of the tree and a member of that clock's chains. It takes the clock's root net (the
# first net below the clock port that clocks flops directly), not a branch behind a unit's clock gate:
# a gated branch stretched over the spares across the die was seen to add about 0.8 ns to the top's
# tree, which broke the rst_n budget at the slow corner.

set block [ord::get_db_block]

proc is_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# Nets from a flop's clock pin up to the clock port, through gates, buffers and inverters
proc clock_path {net} {
  set path [list $net]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { utl::error FLW 978 "clock net [$net getName] has no driver and no port" }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
    }
    if {$input eq ""} { utl::error FLW 979 "no clock input on [$driver getName]" }
    set net $input
    lappend path $net
  }
  return $path
}

proc root_clock {net} {
  foreach candidate [lreverse [clock_path $net]] {
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} { return $candidate }
    }
  }
  return $net
}

set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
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

array set root {}
set joined {}
foreach spare $spares {
  lassign [$spare getLocation] spare_x spare_y
  set nearest ""
  foreach flop $flops {
    lassign $flop x y clock
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set neighbour_clock $clock
    }
  }
  if {![info exists root($neighbour_clock)]} { set root($neighbour_clock) [root_clock $neighbour_clock] }
  [$spare findITerm CLK] connect $root($neighbour_clock)
  dict incr joined [$root($neighbour_clock) getName]
}
dict for {net count} $joined {
  utl::info FLW 974 "$count spare flops joined clock net $net"
}
