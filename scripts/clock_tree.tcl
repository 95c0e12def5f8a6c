# Clock tree check on the flat design of both levels at one corner: insertion delay and skew of each
# clock at the registers and macros of each level, and the timing of every clock-gate enable that
# comes from the other level. Fails on a clock pin that no propagated clock reaches, on a gate enable
# without a constrained path, on a negative slack at a gate enable, and when no enable crosses the
# levels at all (the partitions' root gates take theirs from the top). A spare clock gate has its
# GATE on a tie cell instead, and fails when that is not so or when its SCE does not follow scan_en.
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
set spare_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {
  set gate_name [get_full_name $gate]
  if {[regexp {^spare_gate_[0-9]+$} [lindex [split $gate_name /] end]]} {
    lappend spare_gates $gate_name
    continue
  }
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

# SPARE CLOCK GATES
# drivers PIN: the output pins on a pin's net, and whether the net leaves the pin's level
proc drivers {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set outputs {}
  set crosses 0
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other is_hierarchical]} { set crosses 1; continue }
    if {[get_property $other direction] eq "output"} { lappend outputs [get_full_name $other] }
  }
  if {[llength [get_ports -quiet -of_objects $net]]} { set crosses 1 }
  list [get_full_name $net] $outputs $crosses
}

set in_use 0
foreach gate_name $spare_gates {
  lassign [drivers $gate_name/GATE] net outputs crosses
  set tie ""
  if {[llength $outputs] == 1 && !$crosses} {
    set tie [get_property [get_cells -of_objects [get_pins [lindex $outputs 0]]] ref_name]
  }
  if {$tie ni {sg13g2_tielo sg13g2_tiehi}} {
    puts "FAIL clock tree $mode $corner: spare gate $gate_name has GATE on $net, driven by\
      [expr {[llength $outputs] ? [join $outputs ", "] : "nothing"}][expr {$crosses ? " and another level" : ""}], not a tie cell"
    set failed 1
  }
  if {$tie eq "sg13g2_tiehi"} { incr in_use }
}

# The scan enable is the port that every scan flop's SCE follows. Each spare gate's SCE must follow it
# to both values as well, so that the gate passes the clock while its flops shift. The port's own case
# value is overwritten here, so this comes after every timing figure.
set scan_enable [get_ports -quiet scan_en]
if {![llength $scan_enable]} { fail "no port scan_en" }
set scan_pins [lmap flop [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"] { get_pins [get_full_name $flop]/SCE }]
if {![llength $scan_pins]} { fail "no scan flop" }
foreach value {0 1} {
  set_case_analysis $value $scan_enable
  set astray [lsearch -all -inline -not [lmap pin $scan_pins { sta::pin_sim_logic_value $pin }] $value]
  if {[llength $astray]} {
    fail "[llength $astray] of [llength $scan_pins] scan flops' SCE do not follow scan_en at $value"
  }
  foreach gate_name $spare_gates {
    set sce [get_pins $gate_name/SCE]
    set level [sta::pin_sim_logic_value $sce]
    if {$level ne $value && ![info exists astray_gate($gate_name)]} {
      set astray_gate($gate_name) 1
      lassign [drivers $gate_name/SCE] net outputs
      puts "FAIL clock tree $mode $corner: spare gate $gate_name has SCE at $level with scan_en at $value,\
        on $net driven by [expr {[llength $outputs] ? [join $outputs ", "] : "nothing"}], not the scan enable"
      set failed 1
    }
  }
}

if {$failed} {
  puts "FAIL clock tree $mode $corner: a gate enable across the levels misses, or a spare gate is not on its\
    tie and the scan enable"
  exit 1
}
puts "PASS clock tree $mode $corner: every clock pin reached, $crossing gate enables across the levels met,\
  [llength $spare_gates] spare gates on a tie and the scan enable, $in_use of them in use"
exit 0
