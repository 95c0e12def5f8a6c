set ::check "flat timing"
source [file join [file dirname [info script]] flat_load.tcl]

# CHECKS
check_setup -verbose
set failed 0
foreach {kind flag} {setup -max hold -min} {
  set slack [figure [list report_worst_slack $flag -digits 3]]
  set tns [figure [list report_tns $flag -digits 3]]
  set verdict PASS
  if {$slack eq "INF" || $slack eq "-INF"} {
    set verdict FAIL
    puts "FAIL flat timing $mode $corner $kind: no constrained path"
  } elseif {$slack < 0} {
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} { set failed 1 }
  puts "$verdict flat timing $mode $corner $kind: worst slack $slack ns, total negative slack $tns ns"
}

# WORST SETUP PATH
# Over every path group, asynchronous checks and maximum delays included, as the run records name it
set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { fail "no setup path" }
set end [lindex $ends 0]
puts [format "FLAT worst setup %s %s: slack %.3f ns, %s to %s" $mode $corner [get_property $end slack] \
  [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "FLAT budget reference $mode $corner $clock: $pin"
  }
}

# BLOCK BOUNDARY
# Paths into and out of the block's instances, set beside what the top reads from the block's views:
# setup and hold in each clock's group, without recovery, removal and maximum delays.
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach {side direction} {into input from output} {
  set pins [get_pins -quiet -filter "direction == $direction" [lmap cell $instances { string cat [get_full_name $cell] /* }]]
  if {[llength $pins] == 0} { fail "no $direction pins on the instances of $block" }
  foreach {kind flag} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $flag -group_path_count 1 -path_group $clocks]
    if {[llength $ends] == 0} { fail "no $kind path $side $block" }
    set end [lindex $ends 0]
    foreach other $ends {
      if {[get_property $other slack] < [get_property $end slack]} { set end $other }
    }
    puts [format "FLAT boundary %s %s %s %s %s: worst slack %.3f ns, %s to %s" $mode $corner $side $block $kind \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

puts "WORST PATHS $mode $corner"
report_checks -path_delay min_max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins} -digits 3
exit $failed
