proc fail {message} {
  puts "FAIL flat timing: $message"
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

proc figure {command} {
  sta::redirect_string_begin
  {*}$command
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF|-INF)\s*$} [string trim $text] -> value]} {
    fail "cannot read '$command': $text"
  }
  return $value
}

# INPUTS
# Every file is checked before the first is read, so that a missing one never leaves a partial run.
set mode [required FLAT_MODE]
set sdc [existing [required FLAT_SDC]]
set corners [required FLAT_CORNERS]
set top [required FLAT_TOP]
set top_netlist [existing [required FLAT_TOP_NETLIST]]
set block [required FLAT_BLOCK]
set block_netlist [existing [required FLAT_BLOCK_NETLIST]]
foreach corner $corners {
  foreach liberty [required FLAT_LIBERTY_$corner] { existing $liberty }
  existing [required FLAT_TOP_SPEF_$corner]
  existing [required FLAT_BLOCK_SPEF_$corner]
}

# DESIGN
define_corners {*}$corners
foreach corner $corners {
  foreach liberty $::env(FLAT_LIBERTY_$corner) { read_liberty -corner $corner $liberty }
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top

set instances [get_cells -filter "ref_name == $block" *]
if {[llength $instances] == 0} { fail "$top has no instance of $block" }
puts "FLAT $top with [llength $instances] instances of $block: [lmap cell $instances { get_full_name $cell }]"

# PARASITICS
# The top's file first, then each copy of the block under its instance.
foreach corner $corners {
  read_spef -corner $corner $::env(FLAT_TOP_SPEF_$corner)
  foreach cell $instances {
    read_spef -corner $corner -path [get_full_name $cell] $::env(FLAT_BLOCK_SPEF_$corner)
  }
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# CHECKS
check_setup -verbose
set failed 0
foreach {kind flag} {setup -max hold -min} {
  set slack [figure [list report_worst_slack $flag -digits 3]]
  set tns [figure [list report_tns $flag -digits 3]]
  set verdict PASS
  if {$slack eq "INF" || $slack eq "-INF"} {
    set verdict FAIL
    puts "FAIL flat timing $mode $kind: no constrained path"
  } elseif {$slack < 0} {
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} { set failed 1 }
  puts "$verdict flat timing $mode $kind over corners $corners: worst slack $slack ns, total negative slack $tns ns"
}

foreach corner $corners {
  puts "WORST PATHS $mode $corner"
  report_checks -path_delay min_max -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins} -digits 3
exit $failed
