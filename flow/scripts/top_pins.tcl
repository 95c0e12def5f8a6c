# Histogram pins straight below the partition pins they feed, so each lane's input bits sit beside its
# output bits and lanes run 0 to 31 west to east. Both valids sit in the channel between lanes 15 and
# 16, the intensity port east of lane 31. AHB on the west edge, clock and reset on the north, test on
# the east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pitch $::env(HACC_PIN_PITCH)

proc bits {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}

proc pin {name layer x y} {
  set size [expr {$layer eq "Metal3" ? {1.20 0.30} : {0.30 1.20}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc along {names layer x y dx dy} {
  foreach name $names {
    pin $name $layer [expr {round($x / 0.48) * 0.48}] [expr {round($y / 0.42) * 0.42}]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# partition pin on the same net as a port
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(HACC_PARTITION_MASTER)} { return $iterm }
    }
  }
  utl::error FLW 950 "port [$bterm getName] reaches no partition pin"
}

# SOUTH
foreach name [concat [bits hist_in_data*] [bits hist_out_data*]] {
  set box [[partition_pin [$block findBTerm $name]] getBBox]
  pin $name Metal4 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0.0
}

set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(HACC_PARTITION_MASTER)} { list [[$inst getBBox] xMin] $inst } else continue
}]]
set channel_x [expr {([[[lindex $partitions 1 1] getBBox] xMax] + [[[lindex $partitions 2 1] getBBox] xMin]) / 2.0 / $dbu}]
along {hist_in_valid hist_out_valid} Metal4 [expr {$channel_x - $pitch / 2}] 0.0 $pitch 0
set east_x [expr {[[[lindex $partitions 3 1] getBBox] xMax] / double($dbu) + 20.0}]
along [concat [bits intensity_data*] intensity_first intensity_valid intensity_ready] Metal4 $east_x 0.0 $pitch 0

# WEST
set ahb [concat hclk hresetn hsel [bits haddr*] [bits htrans*] hwrite [bits hsize*] hready [bits hwdata*] \
  hreadyout hresp [bits hrdata*] irq]
along $ahb Metal3 0.0 [expr {($die_y1 - ([llength $ahb] - 1) * $pitch) / 2}] 0 $pitch

# NORTH
along {clk rst_n} Metal4 [expr {$die_x1 / 2 - $pitch / 2}] $die_y1 $pitch 0

# EAST
set test [concat scan_en test_mode [bits scan_in*] [bits scan_out*]]
along $test Metal3 $die_x1 [expr {($die_y1 - ([llength $test] - 1) * $pitch) / 2}] 0 $pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { utl::error FLW 951 "pin [$bterm getName] has no place" }
}
