# PARTITION CLOCK LATENCY
# The tree builder leaves the partitions' clk pins earlier than the top's registers by more than the
# insertion delay that the partition views give, so the partitions' outputs reach the top's ports
# early and the port interface needs hundreds of hold buffers. Buffers ahead of each clk pin bring
# the pin arrival plus the view's insertion delay up to the mean arrival of the top's registers at
# the slow corner.

# insertion delay of the slow view at its smallest input slew
set view [lsearch -inline $::env(SLOW_LIB_FILES) */$::env(HACC_PARTITION_MASTER)_slow.lib]
set text [read [set channel [open $view]]]
close $channel
set start [string first max_clock_tree_path $text]
if {$start < 0 || ![regexp {values\s*\(\s*"([0-9.]+)} [string range $text $start end] -> insertion]} {
  utl::error FLW 990 "no max_clock_tree_path in $view"
}

estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(HACC_PARTITION_MASTER)} continue
  set name [$inst getName]
  set pin_box [[$inst findITerm clk] getBBox]
  set added 0
  while {$added < $::env(HACC_PARTITION_LATENCY_BUFFERS)} {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$arrival + $insertion >= $mean - $::env(HACC_PARTITION_LATENCY_STEP) / 2} break
    insert_buffer -buffer_cell $::env(HACC_PARTITION_LATENCY_CELL) -load_pins [get_pins $name/clk] \
      -location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMax] / 1000.0 + 2.0}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 991 [format "%s: %d buffers, clk at %.3f ns, with %.3f ns inside against a mean of %.3f ns" \
    $name $added [get_property [get_pins $name/clk] arrival_max_rise] $insertion $mean]
}
