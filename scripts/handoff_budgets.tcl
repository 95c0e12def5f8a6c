# Port budgets of a level read back from its Liberty model, in a harness that holds one instance of it,
# under the level's own SDC. at_mean_arrival answers the bare clock, since the model has no registers
# to refer a budget to.

foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

proc at_mean_arrival {clock} { list -clock $clock }
set sdc [open $::env(HANDOFF_SDC)]
set text [regsub -all {source /opt/signoff/sdc.tcl} [read $sdc] {}]
close $sdc
eval $text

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
