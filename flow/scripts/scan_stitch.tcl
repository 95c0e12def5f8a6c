# Scan chains stitched by location after the first global placement. Each chain stays in one clock
# domain, a synchronizer's first stage is always followed by its second stage so that it never ends a
# chain, and each scan output is gated by test_mode so that it is constant in functional mode.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set test_mode [[$block findBTerm test_mode] getNet]

proc is_scan_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found [$iterm getInst] }
  }
  return $found
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# The port buffers were inserted before the chains existed, so each scan port gets its own buffer
# here, next to its pin.
proc port_buffer {input output name box} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HACC_SCAN_PORT_BUFFER)] $name]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# CLOCK DOMAINS
array set domain {}
foreach clock [lsort -unique [lmap chain $::env(HACC_SCAN_CHAINS) { lindex [split $chain :] 0 }]] {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![is_scan_flop $inst]} continue
    if {[info exists domain($inst)]} { utl::error FLW 930 "[$inst getName] is clocked by two clocks" }
    set domain($inst) $clock
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![info exists domain($inst)]} {
    utl::error FLW 931 "[$inst getName] is in no scan clock domain"
  }
}

# SYNCHRONIZER STAGES
# A first stage takes its data from another clock, from a port or from a constant (a reset
# synchronizer), and its output drives the data input of exactly one flop, its second stage.
array set second {}
array set paired {}
foreach inst [array names domain] {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} continue
  set foreign [expr {[llength [$d_net getBTerms]] > 0}]
  foreach driver [drivers $d_net] {
    if {[info exists domain($driver)] && $domain($driver) ne $domain($inst)} { set foreign 1 }
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { set foreign 1 }
  }
  if {!$foreign} continue
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} continue
  set loads [lmap iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} { list [$iterm getInst] [[$iterm getMTerm] getName] } else continue
  }]
  if {[llength $loads] == 1 && [lindex $loads 0 1] eq "D" && [info exists domain([lindex $loads 0 0])]} {
    set second($inst) [lindex $loads 0 0]
    set paired([lindex $loads 0 0]) 1
  }
}
utl::info FLW 932 "[array size second] synchronizer pairs kept together in the chains"

# ORDER BY LOCATION
# Each domain's flops are split west to east into its chains, and each chain runs in bands of rows,
# alternating direction.
proc location {inst} {
  [$inst getBBox] getBox
}

set band [expr {int(40 * $dbu)}]
set chains_of {}
foreach chain $::env(HACC_SCAN_CHAINS) {
  lassign [split $chain :] clock index
  dict lappend chains_of $clock $index
}

dict for {clock indexes} $chains_of {
  set units {}
  foreach inst [array names domain] {
    if {$domain($inst) ne $clock || [info exists paired($inst)]} continue
    set box [$inst getBBox]
    lappend units [list [$box xMin] [$box yMin] $inst]
  }
  set units [lsort -integer -index 0 $units]
  set count [llength $indexes]
  set per_chain [expr {([llength $units] + $count - 1) / $count}]

  foreach index $indexes part [lmap n [lsearch -all $indexes *] { expr {$n} }] {
    set group [lrange $units [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set group [lsort -integer -index 0 [lmap unit $group { list [expr {[lindex $unit 1] / $band}] {*}$unit }]]
    set ordered {}
    set rows [lsort -integer -unique [lmap unit $group { lindex $unit 0 }]]
    foreach row $rows {
      set in_row [lsearch -all -inline -integer -index 0 $group $row]
      set in_row [lsort -integer -index 1 $in_row]
      if {[lsearch $rows $row] % 2} { set in_row [lreverse $in_row] }
      foreach unit $in_row {
        set inst [lindex $unit 3]
        lappend ordered $inst
        if {[info exists second($inst)]} { lappend ordered $second($inst) }
      }
    }

    # A spare flop starts or ends no chain, since its clock is not balanced with the others' and a port
    # path at either end is held to the mean clock arrival. It trades places with the nearest other flop.
    foreach step {1 -1} {
      set first [expr {$step > 0 ? 0 : [llength $ordered] - 1}]
      set other $first
      while {[string match spare_* [[lindex $ordered $other] getName]]} { incr other $step }
      if {$other != $first} {
        set swapped [lindex $ordered $other]
        lset ordered $other [lindex $ordered $first]
        lset ordered $first $swapped
      }
    }

    # STITCH
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 933 "no scan port for chain $index" }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    port_buffer $in_net $previous "scan_in_buffer_$index" [$scan_in getBBox]
    foreach inst $ordered {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} { $scd disconnect }
      $scd connect $previous
      set previous [output_net $inst]
    }

    # The tied-off driver of the scan output is replaced by the test_mode gate.
    set out_net [$scan_out getNet]
    foreach driver [drivers $out_net] {
      set input [lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }] 0]
      odb::dbInst_destroy $driver
      if {$input ne "" && $input ne "NULL" && [llength [$input getITerms]] == 1} {
        set tie [lindex [drivers $input] 0]
        if {$tie ne ""} { odb::dbInst_destroy $tie }
      }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    set last_box [[lindex $ordered end] getBBox]
    $gate setLocation [$last_box xMin] [$last_box yMin]
    $gate setPlacementStatus PLACED
    port_buffer $gated $out_net "scan_out_buffer_$index" [$scan_out getBBox]
    utl::info FLW 934 "chain $index on $clock: [llength $ordered] flops"
  }
}

# The new gates take their supplies.
global_connect
