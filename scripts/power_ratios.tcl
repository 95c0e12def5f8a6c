set idle_limit 0.15
set matching_limit 0.35
set least_annotated_pct 95.0

proc fail {message} {
  puts "FAIL power: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path]} { fail "missing $path" }
  return $path
}

# INPUTS
set saif_dir [required POWER_SAIF_DIR]
set runs {full_load matching idle}
foreach run $runs { existing [file join $saif_dir $run.saif] }
set label [required POWER_LABEL]

foreach liberty [required POWER_LIBERTY] { read_liberty [existing $liberty] }
foreach netlist [required POWER_NETLISTS] { read_verilog [existing $netlist] }
link_design [required POWER_TOP]

foreach item [required POWER_SPEF] {
  if {[regexp {^([^=]+)=(.+)$} $item -> instance path]} {
    read_spef -path $instance [existing $path]
  } else {
    read_spef [existing $item]
  }
}

set ::clock_tree_built 1
source [existing [required POWER_SDC]]
set_propagated_clock [all_clocks]

# WINDOWS
# Standard cells are everything but macros and pads.
package require json
set scope [required POWER_SAIF_SCOPE]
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
  report_power -format json
  set groups [json::json2dict [sta::redirect_string_end]]
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group total]} { fail "$run: no $group power" }
  }
  set total($run) [dict get $groups Total total]
  set macro($run) [dict get $groups Macro total]
  set cells($run) [expr {$total($run) - $macro($run) - [dict get $groups Pad total]}]
  if {!($total($run) > 0)} { fail "$run: no power" }
  puts [format "POWER %s total %.3f mW, standard cells %.3f mW, macros %.3f mW" \
          $run [expr {1e3 * $total($run)}] [expr {1e3 * $cells($run)}] [expr {1e3 * $macro($run)}]]
}

# RATIOS
set idle_ratio [expr {$cells(idle) / $cells(full_load)}]
set matching_ratio [expr {$total(matching) / $total(full_load)}]
set failed 0
foreach {name ratio limit} [list "idle cells / full-load cells" $idle_ratio $idle_limit \
                                 "matching / full load, macros included" $matching_ratio $matching_limit] {
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s power %s: %.1f%%, limit %.0f%% (%s)" $verdict $name [expr {100 * $ratio}] \
          [expr {100 * $limit}] $label]
}
exit $failed
