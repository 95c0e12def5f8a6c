proc fail {message} {
  puts "FAIL power: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc optional {name} {
  return [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}

proc existing {path} {
  if {![file isfile $path]} { fail "missing $path" }
  return $path
}

# INPUTS
# Every file is checked before the first is read, so that a missing one never leaves a partial run.
set saif_dir [required POWER_SAIF_DIR]
set runs {full_load matching idle}
foreach run $runs { existing [file join $saif_dir $run.saif] }
set scope [required POWER_SAIF_SCOPE]
set label [required POWER_LABEL]
set liberties [lmap liberty [required POWER_LIBERTY] { existing $liberty }]
set netlists [lmap netlist [required POWER_NETLISTS] { existing $netlist }]
set top [required POWER_TOP]
set top_spef [existing [required POWER_SPEF]]
set block [optional POWER_BLOCK]
if {$block ne ""} { set block_spef [existing [required POWER_BLOCK_SPEF]] }
set sdc [existing [required POWER_SDC]]

# DESIGN
foreach liberty $liberties { read_liberty $liberty }
foreach netlist $netlists { read_verilog $netlist }
link_design $top

# PARASITICS
# The top's file first, then the block's under each of its instances.
read_spef $top_spef
if {$block ne ""} {
  set instances [get_cells -filter "ref_name == $block" *]
  if {[llength $instances] == 0} { fail "$top has no instance of $block" }
  foreach cell $instances { read_spef -path [get_full_name $cell] $block_spef }
  puts "POWER $top with $block parasitics under [lmap cell $instances { get_full_name $cell }]"
}

# Only top ports without loads may lack parasitics. A driver inside the design without them means a
# file was not read or does not match its netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated listed partial]} {
  fail "no parasitic annotation report"
}
# An output left open drives no wire and has nothing to annotate: the spare gates' outputs and ties,
# and a tie whose load a change moved away, which keeps a net alone.
set inner {}
foreach name [lsearch -all -inline [lmap name [split $listed \n] { string trim $name }] */*] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && ([$pin net] eq "NULL" || [llength [get_pins -quiet -of_objects [$pin net]]] == 1)} continue
  lappend inner $name
}
puts "POWER parasitics missing on $unannotated drivers, [llength $inner] of them inside the design, partial on $partial"
if {[llength $inner] > 0 || $partial > 0} {
  fail "drivers without parasitics: [join [lrange $inner 0 4] {, }]"
}

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

set srams [lmap cell [get_cells -hierarchical -filter "is_memory == 1"] { get_full_name $cell }]
set others [lmap cell [get_cells -hierarchical -filter "is_macro == 1"] {
  expr {[get_full_name $cell] in $srams ? [continue] : [get_full_name $cell]}
}]
puts "POWER [llength $srams] SRAM instances, [llength $others] other macros"
if {[llength $others] > 0} { fail "macros other than SRAMs would count as SRAM power: [lrange $others 0 4]" }

