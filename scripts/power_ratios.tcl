set idle_limit 0.11
set matching_limit 0.35
set least_annotated_pct 95.0

source [file join [file dirname [info script]] power_load.tcl]

# WINDOWS
# The Macro group holds the SRAMs, and standard cells are everything but macros and pads.
package require json
foreach run $runs {
  read_saif -scope $scope [file join $saif_dir $run.saif]
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  foreach {line kind count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    if {$kind ne "unannotated"} { incr annotated $count }
  }
  if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "$run: no activity annotation report"
  }
  set pins [expr {$annotated + $unannotated}]
  set pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "POWER %s activity on %d of %d pins (%.1f%%)" $run $annotated $pins $pct]
  if {$pct < $least_annotated_pct} { fail "$run: activity on [format %.1f $pct]% of the pins, at least $least_annotated_pct% needed" }

  sta::redirect_string_begin
  report_power -format json -digits 6
  set groups [json::json2dict [sta::redirect_string_end]]
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group total]} { fail "$run: no $group power" }
  }
  set total($run) [dict get $groups Total total]
  set sram($run) [dict get $groups Macro total]
  set cells($run) [expr {$total($run) - $sram($run) - [dict get $groups Pad total]}]
  if {!($total($run) > 0)} { fail "$run: no power" }
  puts [format "POWER %s total %.3f mW, standard cells %.3f mW, SRAMs %.3f mW" \
          $run [expr {1e3 * $total($run)}] [expr {1e3 * $cells($run)}] [expr {1e3 * $sram($run)}]]
  if {$block ne ""} {
    sta::redirect_string_begin
    report_power -instances $instances -format json -digits 6
    set shares [json::json2dict [sta::redirect_string_end]]
    if {[llength $shares] != [llength $instances]} { fail "$run: no power of the $block instances" }
    set line [lmap share $shares { format "%s %.3f" [dict get $share name] [expr {1e3 * [dict get $share total]}] }]
    puts "POWER $run by $block instance, mW: [join $line {, }]"
  }
}

# RATIOS
set idle_ratio [expr {$cells(idle) / $cells(full_load)}]
set matching_ratio [expr {$total(matching) / $total(full_load)}]
set failed 0
foreach {name ratio limit} [list "idle cells / full-load cells" $idle_ratio $idle_limit \
                                 "matching / full load, SRAMs included" $matching_ratio $matching_limit] {
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s power %s: %.1f%%, limit %.0f%% (%s)" $verdict $name [expr {100 * $ratio}] \
          [expr {100 * $limit}] $label]
}
exit $failed
