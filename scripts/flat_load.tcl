# The flat design of both levels at one corner, shared by the flat timing and clock tree checks: each
# sets ::check before it sources this file, and every failure is printed as "FAIL <check>: ...".
proc fail {message} {
  puts "FAIL $::check: $message"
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
# One corner a session, as sign-off times each corner: with several corners loaded in one session,
# the parasitics read with -corner left most nets unannotated and mixed the clock latencies.
# Every file is checked before the first is read, so that a missing one never leaves a partial run.
set mode [required FLAT_MODE]
set sdc [existing [required FLAT_SDC]]
set corner [required FLAT_CORNER]
set top [required FLAT_TOP]
set top_netlist [existing [required FLAT_TOP_NETLIST]]
set block [required FLAT_BLOCK]
set block_netlist [existing [required FLAT_BLOCK_NETLIST]]
set liberties [required FLAT_LIBERTY]
foreach liberty $liberties { existing $liberty }
set top_spef [existing [required FLAT_TOP_SPEF]]
set block_spef [existing [required FLAT_BLOCK_SPEF]]

# DESIGN
foreach liberty $liberties { read_liberty $liberty }
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top

set instances [get_cells -filter "ref_name == $block" *]
if {[llength $instances] == 0} { fail "$top has no instance of $block" }
puts "FLAT $top with [llength $instances] instances of $block: [lmap cell $instances { get_full_name $cell }]"

# PARASITICS
# The top's file first, then each copy of the block under its instance.
read_spef $top_spef
foreach cell $instances {
  read_spef -path [get_full_name $cell] $block_spef
}
# Every driver but a top-level port (some inputs are unread) and an output left open must be
# annotated. Open are the spare gates' outputs and ties, and a tie whose load a change moved away,
# which keeps a net without wiring.
proc is_open {driver} {
  set pin [get_pins -quiet $driver]
  if {[llength $pin] != 1} { return 0 }
  set net [$pin net]
  expr {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1}
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counted 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count]} {
    incr counted
  } elseif {[regexp {^\s+(\S+)} $line -> driver]} {
    if {[is_open $driver]} continue
    if {[string first / $driver] >= 0 || [llength [get_ports -quiet $driver]] == 0} { lappend missing $driver }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
if {$counted != 2} { fail "annotation report without its two counts" }
if {[llength $missing]} {
  fail "[llength $missing] drivers without parasitics, the first [lrange $missing 0 4]"
}
puts "FLAT parasitics on every driver but unread top-level ports"

# CONSTRAINTS
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The partitions' own constraints hold their spare gates open, as the top's do its own, but the flat
# session reads the top's alone. Without this the tielo on GATE stops the partitions' spare flops.
foreach cell $instances {
  set enables [get_pins -quiet [get_full_name $cell]/spare_gate_*/GATE]
  if {[llength $enables]} { set_case_analysis 1 $enables }
}

