# Spare groups for metal-only changes, fixed on a staggered grid over the standard-cell area before
# global placement. Every gate input is tied through the group's own tie cells, and the outputs stay
# open. The spare flop is tied only at its data and reset inputs: its clock is joined after global
# placement (spare_clocks.tcl) and the chains take it like every other scan flop.

# Hooks are sourced inside a procedure, so what the procedures below share is global.
global row_height group_rows group_height group_width site_width reach_snap spans row_ys

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP
# Three rows of cells no wider than a channel between partitions. The liberty fanout limit of 8 binds
# tie cells too, and a group has 24 tied inputs, so it carries two tielo cells and one tiehi.
set group_cells {
  {sdfrbp_1 0} {mux2_2 0}
  {xor2_1 0} {buf_4 0} {nand2_2 0} {nand2_2 1} {nor2_2 0} {nor2_2 1} {a21oi_1 0} {o21ai_1 0}
  {inv_2 0} {inv_2 1} {tiehi 0} {tielo 0} {tielo 1}
}
set group_rows {{0 1} {2 3 4 5 6 7 8 9} {10 11 12 13 14}}
set tie_fanout 8

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_widths [lmap indexes $group_rows {
  tcl::mathop::+ {*}[lmap index $indexes { [$db findMaster sg13g2_[lindex $group_cells $index 0]] getWidth }]
}]
set group_width [expr {int(ceil([tcl::mathfunc::max {*}$row_widths] / double($site_width))) * $site_width}]
set group_height [expr {[llength $group_rows] * $row_height}]

# FREE ROW SPANS
# Rows are already cut around macros. Cells placed before this step and the keep-out boxes (the top's
# port-buffer rows) are taken out of them.
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  lappend blocked [[$inst getBBox] getBox]
}
foreach {x0 y0 x1 y1} [env_var_or_empty HACC_SPARE_KEEPOUT] {
  lappend blocked [odb::new_Rect [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

proc cut_spans {spans x0 x1} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} { lappend result $span; continue }
    if {$x0 > $a} { lappend result [list $a $x0] }
    if {$x1 < $b} { lappend result [list $x1 $b] }
  }
  return $result
}

proc intersect_spans {first second} {
  set result {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$b > $a} { lappend result [list $a $b] }
    }
  }
  return $result
}

array set spans {}
array set orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend spans($y) [list [$box xMin] [$box xMax]]
  set orient($y) [$row getOrient]
}
proc take_box {box} {
  upvar #0 spans spans
  foreach y [array names spans] {
    if {$y >= [$box yMax] || $y + $::row_height <= [$box yMin]} continue
    set spans($y) [cut_spans $spans($y) [$box xMin] [$box xMax]]
  }
}
set rows_before [array get spans]
foreach box $blocked { take_box $box }
set row_ys [lsort -integer [array names spans]]

# GRID
# Lattice points where the two indexes have an even sum lie within one pitch, Manhattan, of every point
# of the plane, and the grid starts half a pitch inside the core, which still reaches its corners. A point
# on a macro is dropped, and every other takes the nearest free footprint within half a pitch. The rows
# between and beside macros are left to the coverage step below, which fills them with fewer groups than
# points pulled off the macros would.
set pitch [expr {round($::env(HACC_SPARE_PITCH) * $dbu)}]
set reach_snap [expr {$pitch / 2}]
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set lines [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]

proc best_footprint {px py} {
  upvar #0 spans spans row_ys row_ys
  set best {}
  set best_distance $::reach_snap
  set rows_needed [llength $::group_rows]
  for {set index 0} {$index + $rows_needed <= [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    set centre_y [expr {$y + $::group_height / 2}]
    if {abs($centre_y - $py) >= $best_distance} continue
    if {[lindex $row_ys [expr {$index + $rows_needed - 1}]] != $y + ($rows_needed - 1) * $::row_height} continue
    set free $spans($y)
    for {set next 1} {$next < $rows_needed} {incr next} {
      set free [intersect_spans $free $spans([lindex $row_ys [expr {$index + $next}]])]
    }
    foreach span $free {
      lassign $span a b
      if {$b - $a < $::group_width} continue
      set x [expr {$px - $::group_width / 2}]
      set x [expr {min(max($x, $a), $b - $::group_width)}]
      set x [expr {$a + (($x - $a) / $::site_width) * $::site_width}]
      set distance [expr {abs($x + $::group_width / 2 - $px) + abs($centre_y - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
  }
  return $best
}

set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] getBox
}]
proc in_macro {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

set places {}
for {set line 0} {$line <= $lines} {incr line} {
  for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
    set px [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
    set py [expr {[$core yMin] + $pitch / 2 + $line * $pitch}]
    if {[in_macro $px $py $macro_boxes]} continue
    set place [best_footprint $px $py]
    if {![llength $place]} continue
    lappend places $place
    lassign $place x y
    take_box [odb::new_Rect $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  }
}

# COVERAGE
# Row area that no group reaches gets a group at the nearest free footprint, until every point of every
# second row, sampled at 20 um, is within the reach less a margin for the sampling.
set reach [expr {round(($::env(HACC_SPARE_REACH) - 15) * $dbu)}]
set step [expr {round(20 * $dbu)}]
set reach_snap $reach
set outlines [lmap place $places {
  lassign $place x y
  list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]
}]
proc reached {x y outlines reach} {
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    if {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) <= $reach} { return 1 }
  }
  return 0
}
set uncovered {}
set index 0
foreach {y row_spans} [lsort -stride 2 -integer -index 0 $rows_before] {
  if {[incr index] % 2} continue
  set sample_y [expr {$y + $row_height / 2}]
  foreach span $row_spans {
    for {set sample_x [lindex $span 0]} {$sample_x <= [lindex $span 1]} {incr sample_x $step} {
      if {![reached $sample_x $sample_y $outlines $reach]} { lappend uncovered [list $sample_x $sample_y] }
    }
  }
}
# Of the free footprints that reach the first sample left out, the one that reaches the most of the
# others is taken.
proc best_cover {sample_x sample_y uncovered reach step} {
  upvar #0 spans spans row_ys row_ys
  set best {}
  set best_count 0
  set rows_needed [llength $::group_rows]
  for {set index 0} {$index + $rows_needed <= [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    if {abs($y + $::group_height / 2 - $sample_y) > $reach} continue
    if {[lindex $row_ys [expr {$index + $rows_needed - 1}]] != $y + ($rows_needed - 1) * $::row_height} continue
    set free $spans($y)
    for {set next 1} {$next < $rows_needed} {incr next} {
      set free [intersect_spans $free $spans([lindex $row_ys [expr {$index + $next}]])]
    }
    foreach span $free {
      lassign $span a b
      for {set x $a} {$x + $::group_width <= $b} {incr x $step} {
        set outline [list $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]
        if {![reached $sample_x $sample_y [list $outline] $reach]} continue
        set count 0
        foreach other $uncovered {
          incr count [reached {*}$other [list $outline] $reach]
        }
        if {$count > $best_count} {
          set best_count $count
          set best [list $x $y]
        }
      }
    }
  }
  return $best
}

set added 0
set site_step [expr {(($step / 2) / $site_width) * $site_width}]
foreach sample $uncovered {
  lassign $sample sample_x sample_y
  if {[reached $sample_x $sample_y $outlines $reach]} continue
  set remaining [lmap other $uncovered {
    if {[reached {*}$other $outlines $reach]} continue
    set other
  }]
  set place [best_cover $sample_x $sample_y $remaining $reach $site_step]
  if {![llength $place]} { utl::error FLW 976 "no free footprint within reach of [expr {$sample_x / double($dbu)}] [expr {$sample_y / double($dbu)}]" }
  lappend places $place
  lassign $place x y
  lappend outlines [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  take_box [odb::new_Rect $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  incr added
}
utl::info FLW 977 "[expr {[llength $places] - $added}] groups on the grid, $added more for row area out of reach"

# CELLS
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} { utl::error FLW 970 "no scan flop to take the scan enable from" }

set group 0
foreach place $places {
  lassign $place x y
  set prefix [format "spare_%02d" $group]
  set insts {}
  foreach cell $group_cells {
    lassign $cell kind number
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_$kind] "${prefix}_${kind}_$number"]
    lappend insts $inst
  }

  # Rows of the group, west to east
  set row_y $y
  foreach indexes $group_rows {
    set cell_x $x
    foreach index $indexes {
      set inst [lindex $insts $index]
      $inst setOrient $orient($row_y)
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
    set row_y [expr {$row_y + $row_height}]
  }

  # Ties: the flop's reset high and its data low first, then every gate input in turn
  set tie_nets {}
  foreach {kind pin} {tiehi L_HI tielo L_LO} {
    foreach inst $insts {
      if {![string match *_${kind}_* [$inst getName]]} continue
      set net [odb::dbNet_create $block "[$inst getName]_tie"]
      [$inst findITerm $pin] connect $net
      lappend tie_nets $net
    }
  }
  set flop [lindex $insts 0]
  lassign $tie_nets high low
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm D] connect $low
  set tied [dict create $high 1 $low 1 [lindex $tie_nets 2] 0]
  foreach inst [lrange $insts 1 end] {
    if {[string match *_tie* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [lindex [dict keys [dict filter $tied value {[0-7]}]] 0]
      if {$net eq ""} { utl::error FLW 971 "$prefix has more tied inputs than its ties can drive" }
      $iterm connect $net
      dict incr tied $net
    }
  }

  # The flop is scanned like every other; its clock joins the logic around it after global placement.
  [$flop findITerm SCE] connect $scan_enable
  foreach inst [lrange $insts 1 end] { $inst setDoNotTouch 1 }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  incr group
}
global_connect
utl::info FLW 972 "$group spare groups of [llength $group_cells] cells at a pitch of $::env(HACC_SPARE_PITCH) um"
