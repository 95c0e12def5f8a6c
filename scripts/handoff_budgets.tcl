foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# REFERENCE REGISTERS
# Sign-off counts each budget from the clock arrival at the register nearest the tree's mean, late for
# setup and early for hold, at inputs and outputs alike (the timer takes a reference pin's arrival on
# the path's own side, so an output's setup is captured at the late arrival). The model has no registers, so at_mean_arrival marks
# the delays, and set_input_delay and set_output_delay add that register's arrival, as the level's own
# netlist and parasitics give it, to the marked values. The clock stays the same, so that the SDC's
# exceptions between clocks still match.
set reference [open $::env(HANDOFF_REFERENCE)]
set references {}
foreach line [split [string trim [read $reference]] \n] {
  if {[llength [split $line \t]] != 4} { error "$::env(HANDOFF_REFERENCE): unparsed line '$line'" }
  lassign [split $line \t] clock register early late
  dict set references $clock [list $register $early $late]
}
close $reference
if {![dict size $references]} { error "$::env(HANDOFF_REFERENCE): no reference register" }

proc at_mean_arrival {clock} {
  if {![dict exists $::references $clock]} { error "no reference register for clock $clock" }
  list -clock $clock -reference_arrival $clock
}

# referenced DIRECTION ARGUMENTS: the command's words with the reference arrival added to the delay
proc referenced {direction words} {
  set at [lsearch -exact $words -reference_arrival]
  if {$at < 0} { return [list $words] }
  set clock [lindex $words $at+1]
  set words [lreplace $words $at $at+1]
  lassign [dict get $::references $clock] register early late
  set sides [lmap side {-max -min} { if {$side in $words} { set side } else continue }]
  if {![llength $sides]} { set sides {-max -min} }
  set value [lindex [lmap word $words { if {[string is double -strict $word]} { set word } else continue }] 0]
  if {$value eq ""} { error "no delay value in '$words'" }
  set commands {}
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set shifted [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set one [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $words -max] -min]
    set one [lreplace $one [lsearch -exact $one $value] [lsearch -exact $one $value] $shifted]
    lappend commands [linsert $one 0 $side]
  }
  return $commands
}
rename set_input_delay set_input_delay_unreferenced
rename set_output_delay set_output_delay_unreferenced
proc set_input_delay {args} { foreach words [referenced input $args] { set_input_delay_unreferenced {*}$words } }
proc set_output_delay {args} { foreach words [referenced output $args] { set_output_delay_unreferenced {*}$words } }

set sdc [open $::env(HANDOFF_SDC)]
set text [regsub -all {source /opt/signoff/sdc.tcl} [read $sdc] {}]
close $sdc
eval $text

# As sign-off times: every clock propagated, on-chip variation
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation

# ONE PORT'S PATHS
# With HANDOFF_PATH_PORT set, the worst setup and hold path from (or to) that port, with the clock
# paths expanded and the load and slew of each stage, for reading a budget that differs.
if {[info exists ::env(HANDOFF_PATH_PORT)] && $::env(HANDOFF_PATH_PORT) ne ""} {
  set port [get_ports -quiet $::env(HANDOFF_PATH_PORT)]
  if {![llength $port]} { error "no port $::env(HANDOFF_PATH_PORT)" }
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    report_checks $option $port -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 4
  }
}

# PER PORT
# Worst setup (or recovery) and hold (or removal) slack of the paths that start at an input or end at
# an output; '-' where no constrained path does.
proc worst {side direction port} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1]
  if {![llength $ends]} { return - }
  format %.4f [get_property [lindex $ends 0] slack]
}

set out [open $::env(HANDOFF_OUT) w]
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set name [get_full_name $port]
  if {$name in {clk hclk}} continue
  puts $out "$name\t$direction\t[worst max $direction $port]\t[worst min $direction $port]"
  incr count
}
close $out
puts "BUDGETS $count ports written to $::env(HANDOFF_OUT)"
