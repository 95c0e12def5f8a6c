# Power that each spare clock region adds once its gate is on, at full load and idle, in the power
# check's session. The bench holds every spare clock still, so a region is turned on by giving each
# pin of its gated clock the activity of its gate's clock input, which GCLK then follows.

set least_annotated_pct 95.0
source [file join [file dirname [info script]] power_load.tcl]
source [file join [file dirname [info script]] spare_region.tcl]
set tsv_path [required REGION_POWER_TSV]
set must_be_on [optional REGION_ON]

proc cells_power {cells} {
  sta::redirect_string_begin
  report_power -instances $cells -format json -digits 8
  regsub -all {\\([^"\\/bfnrtu])} [sta::redirect_string_end] {\1} text
  set total 0.0
  foreach share [json::json2dict $text] { set total [expr {$total + [dict get $share total]}] }
  return [expr {1e3 * $total}]
}

proc design_power {} {
  sta::redirect_string_begin
  report_power -format json -digits 8
  set design [json::json2dict [sta::redirect_string_end]]
  return [expr {1e3 * [dict get $design Total total]}]
}

# set_activity PINS ACTIVITY: density and duty, as the activity property gives them. The property
# gives transitions a second, the command takes them a unit of time of the libraries.
proc set_activity {pins activity} {
  lassign $activity density duty
  set_power_activity -pins $pins -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
}
package require json

# REGIONS
set gates [spare_gates]
if {![llength $gates]} { fail "no spare clock gate in $top" }
foreach gate $gates {
  set region($gate) [region_of $gate]
  set tie($gate) [gate_tie $gate]
  lassign $region($gate) cells pins flops
  puts "POWER region $gate: GATE on its $tie($gate), [llength $flops] flops, [expr {[llength $cells] - 1 - [llength $flops]}] tree cells, [llength $pins] clock pins"
}
foreach gate $must_be_on {
  if {![info exists tie($gate)]} { fail "$gate is not a spare clock gate of $top" }
  if {$tie($gate) ne "tiehi"} { fail "$gate has GATE on its $tie($gate), not on its tiehi" }
}

# WINDOWS
# Each region on by itself against the bench's activity, then back to it; the design's total is
# taken with the first of REGION_ON as well, as a check on the region's own cells.
set tsv [open $tsv_path w]
puts $tsv [join {window gate level tie flops tree_cells source_density off_mw on_mw added_mw} \t]
foreach run {full_load idle} {
  read_saif -scope $scope [file join $saif_dir $run.saif]
  foreach gate $gates {
    lassign $region($gate) cells pins flops
    set source [get_property [get_pins $gate/CLK] activity]
    if {[lindex $source 2] ni {saif clock}} { fail "$run: $gate/CLK has no activity from the bench or its clock ($source)" }
    set saved [lmap pin $pins { get_property $pin activity }]
    set off [cells_power $cells]
    set_activity $pins $source
    set on [cells_power $cells]
    if {$gate eq [lindex $must_be_on 0]} {
      set design_on [design_power]
    }
    foreach pin $pins activity $saved { set_activity $pin $activity }
    if {$gate eq [lindex $must_be_on 0]} {
      set design_off [design_power]
      puts [format "POWER %s %s: design %.3f mW off, %.3f mW on, %+.3f mW" $run $gate $design_off $design_on \
        [expr {$design_on - $design_off}]]
      if {abs(($design_on - $design_off) - ($on - $off)) > 0.01 * max(0.001, $on - $off) + 1e-4} {
        fail "$run: $gate adds [format %.4f [expr {$on - $off}]] mW in its cells but [format %.4f [expr {$design_on - $design_off}]] mW to the design"
      }
    }
    if {$on <= $off} { fail "$run: $gate adds no power ([format %.4f $off] to [format %.4f $on] mW)" }
    set level [expr {[string first / $gate] >= 0 ? [lindex [split $gate /] 0] : $top}]
    puts [format "POWER %s %s (%s): %.4f mW off, %.4f mW on, adds %.4f mW" $run $gate $level $off $on [expr {$on - $off}]]
    puts $tsv [join [list $run $gate $level $tie($gate) [llength $flops] [expr {[llength $cells] - 1 - [llength $flops]}] \
      [lindex $source 0] [format %.4f $off] [format %.4f $on] [format %.4f [expr {$on - $off}]]] \t]
  }
}
close $tsv
puts "PASS spare region power written to $tsv_path"
