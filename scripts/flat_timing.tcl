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

puts "WORST PATHS $mode $corner"
report_checks -path_delay min_max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins} -digits 3
exit $failed
