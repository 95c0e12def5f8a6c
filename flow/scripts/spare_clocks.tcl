# Each spare flop joins the clock of the logic around it before the chains are stitched, so that it is
# a sink of the tree and a member of that clock's chains. With HACC_SPARE_CLOCK = root it takes the
# clock's root net (the first net below the clock port that clocks flops directly), else the clock net
# of the nearest functional flop. At the top, spares far from any flop on a unit's gated branch
# stretched that branch across the die and made the tree about 0.4 ns later. In a partition, spares on
# the root gate's net kept its tree running while the block idles and cost 0.65 mW a partition.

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
  if {[env_var_or_empty HACC_SPARE_CLOCK] eq "root"} {
    if {![info exists root($neighbour_clock)]} { set root($neighbour_clock) [root_clock $neighbour_clock] }
    set clock $root($neighbour_clock)
  } else {
    set clock $neighbour_clock
  }
  [$spare findITerm CLK] connect $clock
  dict incr joined [$clock getName]
}
dict for {net count} $joined {
  utl::info FLW 974 "$count spare flops joined clock net $net"
}
