# Each spare clock gate goes back on the tree of its source net, and its flops get a tree of their own
# that the tree builder does not balance against the rest. The gate first takes the nearest net of the
# source's tree that has room for one more load under Liberty's fanout limit of 8. Where its flops then
# arrive after the mean of the other registers on their clock, the gate moves to a net higher in the
# source's tree that is early enough by that much and HACC_SPARE_GATE_MARGIN more, and stands beside
# that net's driver, and its own tree is built again. Left at their first nets, the spare flops came up
# to 1.2 ns after the mean and set the partition's latest arrival, which its view gives the top's tree
# builder. Moved up without moving the gate, long wires on nets high in the tree slowed every register
# below them.
global spare_gate_sources

# A level whose gates were never taken off (the top) keeps its tree as built.
if {![info exists spare_gate_sources] || ![dict size $spare_gate_sources]} return
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Nets of the tree below a source net that carry its polarity, with the place of each net's driver
proc tree_nets {source} {
  set nets [list [list $source 0]]
  set result {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    set driver [driver_of $net]
    if {$driver ne ""} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    if {!$inverted} { lappend result [list $net $x $y] }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![is_tree_cell $inst]} continue
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $result
}

# The first cell above a net that is not part of a tree
proc tree_top {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} { return $driver }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} { return "" }
    set net $input
  }
}

proc loads {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc nearest_net {candidates gate} {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    lassign $candidate net x y
    if {[loads $net] >= 8} continue
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best_distance eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
  }
  return $best
}

proc move_clock {gate net} {
  $gate setDoNotTouch 0
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} { $clock disconnect }
  $clock connect $net
  $gate setDoNotTouch 1
}

# FIRST PLACE
array set trees {}
set spare_nets {}
dict for {name source} $spare_gate_sources {
  set gate [$block findInst $name]
  if {![info exists trees($source)]} {
    set net [$block findNet $source]
    if {$net eq "NULL"} { utl::error FLW 968 "no net $source for $name" }
    set trees($source) [tree_nets $net]
  }
  set net [nearest_net $trees($source) $gate]
  if {$net eq ""} { utl::error FLW 969 "no net of the tree of $source has room for $name" }
  move_clock $gate $net
  lappend spare_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $spare_nets -sink_clustering_enable -sink_clustering_size 8 -buf_list {sg13g2_buf_4}

# ARRIVALS
# The stage's constraints come from the placement's own copy, without the spare gates' case analysis.
set_case_analysis 1 [get_pins spare_gate_*/GATE]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { utl::error FLW 975 "no clock arrival at [get_full_name $pin]" }
  return $value
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
array set others {}
array set domain {}
array set spare_pins {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $pin] != 1} continue
    if {[string match spare_* $name]} {
      set top [tree_top [[[$block findInst $name] findITerm CLK] getNet]]
      if {$top eq ""} continue
      set gate [[$top getInst] getName]
      lappend spare_pins($gate) [arrival $pin]
      set domain($gate) [get_name $clock]
    } else {
      lappend others([get_name $clock]) [arrival $pin]
    }
  }
}

# MOVE UP
set moved {}
dict for {name source} $spare_gate_sources {
  set gate [$block findInst $name]
  if {![info exists spare_pins($name)]} { utl::error FLW 980 "no clocked spare flop below $name" }
  set clock $domain($name)
  set spare_arrival [mean $spare_pins($name)]
  set target [mean $others($clock)]
  set late [expr {$spare_arrival - $target}]
  set attached [arrival [get_pins $name/CLK]]
  if {$late > 0} {
    set best ""
    set best_early ""
    set earliest ""
    set earliest_arrival ""
    foreach candidate $trees($source) {
      lassign $candidate net x y
      set driver [driver_of $net]
      if {$driver eq "" || ![is_tree_cell [$driver getInst]] || [loads $net] >= 8} continue
      set early [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      if {$earliest_arrival eq "" || $early < $earliest_arrival} { set earliest $candidate; set earliest_arrival $early }
      if {$early > $attached - $late - $::env(HACC_SPARE_GATE_MARGIN)} continue
      if {$best_early eq "" || $early > $best_early} { set best $candidate; set best_early $early }
    }
    # No net with room is early enough: the earliest one still gains what it can. A gate left deep in
    # the tree kept its flops 0.8 ns after the mean, and the partition's view gave that as its latest
    # arrival (run part-bi1).
    if {$best eq "" && $earliest ne "" && $earliest_arrival < $attached} { set best $earliest }
    if {$best ne ""} {
      lassign $best net x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      move_clock $gate $net
      lappend moved [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  utl::info FLW 979 [format "%s on %s: its flops at %.3f ns against a mean of %.3f ns on %s before the move" \
    $name [[[$gate findITerm CLK] getNet] getName] $spare_arrival $target $clock]
}
if {[llength $moved]} {
  clock_tree_synthesis -clk_nets $moved -sink_clustering_enable -sink_clustering_size 8 -buf_list {sg13g2_buf_4}
}
estimate_parasitics -placement
