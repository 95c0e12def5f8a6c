# Clock tree check on the flat design of both levels at one corner: insertion delay and skew of each
# clock at the registers and macros of each level, and the timing of every clock-gate enable that
# comes from the other level. Fails on a clock pin that no propagated clock reaches, on a gate enable
# without a constrained path, on a negative slack at a gate enable, and when no enable crosses the
# levels at all (the partitions' root gates take theirs from the top).
set ::check "clock tree"
source [file join [file dirname [info script]] flat_load.tcl]
set tsv_path [required FLAT_CLOCK_TSV]

# level_of PIN_NAME: the partition instance a pin lies in, or "top"
proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::partition_names && [string first / $name] >= 0} { return $first }
  return top
}
set ::partition_names [lmap cell $instances { get_full_name $cell }]

proc kind_of {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_* $master]} { return register }
  return macro
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

set tsv [open $tsv_path w]
puts $tsv [join {mode corner clock level kind pins min_ns mean_ns max_ns skew_ns} \t]

# INSERTION DELAY AND SKEW
# The late arrival of the rising clock edge at each clock pin, with the derates of the constraints.
set clocks [all_clocks]
if {![llength $clocks]} { fail "no clock in $sdc" }
foreach clock $clocks {
  set clock_name [get_name $clock]
  set pins [all_registers -clock_pins -clock $clock_name]
  if {![llength $pins]} { fail "clock $clock_name reaches no register" }
  array unset groups
  foreach pin $pins {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || $late <= 0.0} {
      fail "clock $clock_name has no propagated arrival at $name ($late)"
    }
    lappend groups([level_of $name],[kind_of $pin]) $late
    lappend groups(all,[kind_of $pin]) $late
  }
  foreach key [lsort -dictionary [array names groups]] {
    lassign [split $key ,] level kind
    lassign [stats $groups($key)] count low mean high
    set skew [expr {$high - $low}]
    puts [format "CLOCK %s %s %s %s %ss: %d pins, insertion %.3f / %.3f / %.3f ns (min / mean / max), spread %.3f ns" \
      $mode $corner $clock_name $level $kind $count $low $mean $high $skew]
    puts $tsv [join [list $mode $corner $clock_name $level $kind $count \
      [format %.4f $low] [format %.4f $mean] [format %.4f $high] [format %.4f $skew]] \t]
  }
  report_clock_latency -clock $clock_name -digits 3
}
close $tsv

# GATE ENABLES ACROSS THE LEVELS
set crossing 0
set failed 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {
  set gate_name [get_full_name $gate]
  set enable [get_pins $gate_name/GATE]
  set slacks {}
  set start ""
  foreach side {max min} {
    set ends [find_timing_paths -to $enable -path_delay $side -group_path_count 1]
    if {![llength $ends]} { fail "no constrained $side path to $gate_name/GATE" }
    set end [lindex $ends 0]
    lappend slacks [get_property $end slack]
    if {$side eq "max"} { set start [get_full_name [get_property $end startpoint]] }
  }
  if {[level_of $start] eq [level_of $gate_name]} continue
  incr crossing
  lassign $slacks setup hold
  set verdict PASS
  if {$setup < 0 || $hold < 0} { set verdict FAIL; set failed 1 }
  puts [format "%s clock gate enable %s %s: from %s (%s) to %s (%s), setup %.3f ns, hold %.3f ns" \
    $verdict $mode $corner $start [level_of $start] $gate_name [level_of $gate_name] $setup $hold]
}
if {$crossing == 0} { fail "no clock-gate enable crosses the levels" }
if {$failed} {
  puts "FAIL clock tree $mode $corner: a gate enable across the levels misses"
  exit 1
}
puts "PASS clock tree $mode $corner: every clock pin reached, $crossing gate enables across the levels met"
exit 0
