set least_annotated_pct 95.0
source [file join [file dirname [info script]] power_load.tcl]
package require json
set tsv_path [required POWER_BREAKDOWN_TSV]
# Optional: every leaf cell's power in each window, for the register table (power_registers.py)
set cells_path [optional POWER_CELLS_TSV]

# CLASSES
# A buffer or inverter that drives a clock network counts as the tree, with its output wire. The spare
# class holds the spare groups and the spare clock gates with their ties.
proc class_of {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_memory]} { return "SRAM [lindex [split $name /] end]" }
  if {[string match spare_* [lindex [split $name /] end]]} { return spare }
  switch -glob -- $master {
    sg13g2_slgcp* - sg13g2_lgcp* { return "clock gate" }
    sg13g2_decap* { return decap }
    sg13g2_tie* { return tie }
    sg13g2_fill* - sg13g2_antenna* { return filler }
    sg13g2_dlygate* { return combinational }
    sg13g2_sdf* - sg13g2_df* - sg13g2_dl* { return flip-flop }
    sg13g2_buf* - sg13g2_inv* {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return "clock tree" }
      }
    }
  }
  return combinational
}

proc level_of {name} {
  if {[regexp {^(u_partition[0-9]+)/} $name -> partition]} { return $partition }
  return $::top
}

set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
if {![llength $leaves]} { fail "no leaf cells" }
set class_by_name [dict create]
set master_by_name [dict create]
set counts {}
foreach cell $leaves {
  set key [list [level_of [get_full_name $cell]] [class_of $cell]]
  dict set class_by_name [string map {\\ {}} [get_full_name $cell]] $key
  dict set master_by_name [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
  dict incr counts $key
}
puts "POWER [llength $leaves] leaf cells in [dict size $counts] level and class pairs"

# WINDOWS
set tsv [open $tsv_path w]
puts $tsv [join {window level class cells internal_mw switching_mw leakage_mw total_mw} \t]
if {$cells_path ne ""} {
  set cells_tsv [open $cells_path w]
  puts $cells_tsv [join {window instance master level class total_mw} \t]
}
foreach run $runs {
  read_saif -scope $scope [file join $saif_dir $run.saif]
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} { fail "$run: no activity annotation report" }
  set annotated 0
  foreach {line kind count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    if {$kind ne "unannotated"} { incr annotated $count }
  }
  set pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$pct < $least_annotated_pct} { fail "$run: activity on [format %.1f $pct]% of the pins" }

  sta::redirect_string_begin
  report_power -instances $leaves -format json -digits 8
  # Escaped names keep their backslashes, which JSON does not allow before most characters.
  regsub -all {\\([^"\\/bfnrtu])} [sta::redirect_string_end] {\1} text
  set shares [json::json2dict $text]
  if {[llength $shares] != [llength $leaves]} { fail "$run: power of [llength $shares] of [llength $leaves] cells" }
  array unset sum
  foreach share $shares {
    set name [string map {\\ {}} [dict get $share name]]
    if {![dict exists $class_by_name $name]} { fail "$run: power of an unknown cell $name" }
    set key [dict get $class_by_name $name]
    if {$cells_path ne ""} {
      puts $cells_tsv [join [list $run $name [dict get $master_by_name $name] {*}$key [format %.6f [expr {1e3 * [dict get $share total]}]]] \t]
    }
    foreach part {internal switching leakage total} {
      set sum($key,$part) [expr {[info exists sum($key,$part)] ? $sum($key,$part) : 0.0}]
      set sum($key,$part) [expr {$sum($key,$part) + [dict get $share $part]}]
    }
  }
  set whole 0.0
  foreach key [lsort -dictionary [dict keys $counts]] {
    lassign $key level class
    set values [lmap part {internal switching leakage total} { format %.4f [expr {1e3 * $sum($key,$part)}] }]
    puts $tsv [join [concat [list $run $level $class [dict get $counts $key]] $values] \t]
    set whole [expr {$whole + $sum($key,total)}]
  }
  sta::redirect_string_begin
  report_power -format json -digits 8
  set design [json::json2dict [sta::redirect_string_end]]
  set total [dict get $design Total total]
  puts [format "POWER %s: classes sum to %.3f mW, design total %.3f mW" $run [expr {1e3 * $whole}] [expr {1e3 * $total}]]
  if {abs($whole - $total) > 1e-3 * $total} { fail "$run: the classes miss [expr {1e3 * ($total - $whole)}] mW" }
}
close $tsv
if {$cells_path ne ""} { close $cells_tsv }
puts "PASS power breakdown written to $tsv_path"
