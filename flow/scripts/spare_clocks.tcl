# Each spare flop joins the clock of the logic around it before the chains are stitched, so that it is
# a sink of the tree and a member of that clock's chains. With HACC_SPARE_CLOCK = root a region's gate
# takes the clock's root net (the first net below the clock port that clocks flops directly). At the
# top, spares far from any flop on a unit's gated branch stretched that branch across the die and made
# the tree about 0.4 ns later. In a partition, spares on the root gate's net kept its tree running while
# the block idles and cost 0.65 mW a partition.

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

# REGIONS
# The spare flops of each clock fall into regions of about HACC_SPARE_GATE_GROUPS groups, by k-means
# on their places from a farthest-point start, so that the result repeats exactly.
array set root {}
array set domain_spares {}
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
    lappend domain_spares([$root($neighbour_clock) getName]) $spare
  } else {
    lappend domain_spares(branch) $spare
  }
}

proc regions_of {spares count} {
  set points [lmap spare $spares { $spare getLocation }]
  set first 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y
    lassign [lindex $points $first] fx fy
    if {$x + $y < $fx + $fy || ($x + $y == $fx + $fy && $x < $fx)} { set first $index }
  }
  set centres [list [lindex $points $first]]
  while {[llength $centres] < $count} {
    set farthest 0
    set far_distance -1
    for {set index 0} {$index < [llength $points]} {incr index} {
      lassign [lindex $points $index] x y
      set distance [tcl::mathfunc::min {*}[lmap centre $centres {
        lassign $centre cx cy
        expr {abs($x - $cx) + abs($y - $cy)}
      }]]
      if {$distance > $far_distance} { set far_distance $distance; set farthest $index }
    }
    lappend centres [lindex $points $farthest]
  }
  for {set round 0} {$round < 50} {incr round} {
    set members [lrepeat $count {}]
    for {set index 0} {$index < [llength $points]} {incr index} {
      lassign [lindex $points $index] x y
      set best 0
      set best_distance ""
      for {set region 0} {$region < $count} {incr region} {
        lassign [lindex $centres $region] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} { set best $region; set best_distance $distance }
      }
      lset members $best [concat [lindex $members $best] $index]
    }
    set moved [lmap indexes $members centre $centres {
      if {![llength $indexes]} { set centre }
      set sum_x 0
      set sum_y 0
      foreach index $indexes {
        lassign [lindex $points $index] x y
        incr sum_x $x
        incr sum_y $y
      }
      list [expr {$sum_x / [llength $indexes]}] [expr {$sum_y / [llength $indexes]}]
    }]
    if {$moved eq $centres} break
    set centres $moved
  }
  return [lmap indexes $members centre $centres {
    if {![llength $indexes]} continue
    list $centre [lmap index $indexes { lindex $spares $index }]
  }]
}

# SPARE CLOCK GATES
# Each region's flops hang on a spare clock gate, so that no spare clock runs in functional mode. The
# gate's enable has a tielo of its own, since the groups' tie nets already carry Liberty's fanout limit
# of 8, and the tiehi beside it drives nothing: a metal-only change that uses a spare flop moves the
# enable from the one to the other. Its scan enable passes the clock in shift mode, so the flops stay
# in their chains. At the top a gate takes the root net of its clock. In a partition it takes the
# clock of the nearest flop that lies HACC_SPARE_GATE_DEPTH clock gates below the port.
proc gate_count {path} {
  set count 0
  foreach net $path {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} { incr count }
    }
  }
  return $count
}

set db [ord::get_db]
set gate_master [$db findMaster sg13g2_slgcp_1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scan_enable [[[lindex $spares 0] findITerm SCE] getNet]
set gate_index 0
set branch_flops {}
foreach flop [expr {[info exists domain_spares(branch)] ? $flops : {}}] {
  lassign $flop x y clock
  if {![info exists gated($clock)]} { set gated($clock) [expr {[gate_count [clock_path $clock]] == $::env(HACC_SPARE_GATE_DEPTH)}] }
  if {$gated($clock)} { lappend branch_flops $flop }
}

foreach spare_domain [lsort [array names domain_spares]] {
  set members $domain_spares($spare_domain)
  set count [expr {max(1, round([llength $members] / double($::env(HACC_SPARE_GATE_GROUPS))))}]
  foreach region [regions_of $members $count] {
    lassign $region centre region_spares
    lassign $centre cx cy
    set name [format "spare_gate_%02d" $gate_index]

    # The gate stands above the region's group nearest its centre, and legalization moves it to a free site.
    set nearest ""
    foreach spare $region_spares {
      lassign [$spare getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set gate_x $x; set gate_y $y }
    }
    set gate_y [expr {$gate_y + 3 * $row_height}]

    if {$spare_domain eq "branch"} {
      if {![llength $branch_flops]} { utl::error FLW 965 "no flop $::env(HACC_SPARE_GATE_DEPTH) clock gates deep for $name" }
      set nearest ""
      foreach flop $branch_flops {
        lassign $flop x y clock
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set source $clock }
      }
    } else {
      set source [$block findNet $spare_domain]
    }

    set gate [odb::dbInst_create $block $gate_master $name]
    set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tielo]
    set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tiehi]
    set offset 0
    foreach inst [list $gate $low $high] {
      $inst setLocation [expr {$gate_x + $offset}] $gate_y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    }
    set enable [odb::dbNet_create $block ${name}_enable]
    [$low findITerm L_LO] connect $enable
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm CLK] connect $source
    set gated_clock [odb::dbNet_create $block ${name}_clock]
    [$gate findITerm GCLK] connect $gated_clock
    foreach spare $region_spares { [$spare findITerm CLK] connect $gated_clock }
    foreach inst [list $gate $low $high] { $inst setDoNotTouch 1 }
    $enable setDoNotTouch 1
    utl::info FLW 974 "$name on [$source getName] clocks [llength $region_spares] spare flops"
    incr gate_index
  }
}
global_connect
unset -nocomplain root domain_spares gated spare_domain
