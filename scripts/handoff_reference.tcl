# The clock arrival that each port budget of a level counts from, read from the level's hand-off
# netlist and parasitics at one corner: the register that sign-off's helper picks for each clock under
# the level's SDC, with its early and late arrival. Every failure is printed as "FAIL budget reference".
proc fail {message} {
  puts "FAIL budget reference: $message"
  exit 1
}

foreach name {HANDOFF_LEF HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(HANDOFF_LEF) $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file isfile $path]} { fail "missing $path" }
}

# DESIGN
# The abstracts tell the helper which instances are macros, whose clock pins are no sinks of the tree.
foreach lef $::env(HANDOFF_LEF) { read_lef $lef }
foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# As sign-off reads them: the tree is built, every clock propagated, and the parasitics read again
# after the SDC, since a net reduced while the helper measured the tree keeps its old load.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(HANDOFF_SPEF)

# REFERENCE ARRIVALS
# The rising edge at each reference register, early and late, in ns from the clock's edge.
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  fail "the SDC asked the helper for no reference register"
}
set out [open $::env(HANDOFF_OUT) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> name label
  set pin $::clock_arrival::chosen($key)
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $name] 0] waveform] 0]]
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set head "($name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "cannot read the arrival at $label: $text"
  }
  puts $out [format "%s\t%s\t%.6f\t%.6f" $name $label [expr {$early - $edge}] [expr {$late - $edge}]]
  puts [format "REFERENCE %s at %s: early %.4f late %.4f ns" $name $label [expr {$early - $edge}] [expr {$late - $edge}]]
}
close $out

# ONE PORT'S PATHS
# With HANDOFF_PATH_PORT set, the worst setup and hold path from (or to) that port, with the clock
# paths expanded and the load and slew of each stage, for reading a budget that differs.
if {[info exists ::env(HANDOFF_PATH_PORT)] && $::env(HANDOFF_PATH_PORT) ne ""} {
  set port [get_ports -quiet $::env(HANDOFF_PATH_PORT)]
  if {![llength $port]} { fail "no port $::env(HANDOFF_PATH_PORT)" }
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    report_checks $option $port -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 4
  }
}
