# Final database of a metal-only change: the patched database with the spliced wiring of the changed
# nets, and the checks of those nets.

source [file join [file dirname [info script]] eco_common.tcl]

# DATABASE
# The patched database keeps what a DEF does not carry (route guides, dont_touch, soft blockages). Each
# changed net loses its wiring and guides and is encoded anew from the spliced wiring.
read_db $::env(ECO_PATCHED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $::env(ECO_DIR)
set plan [read_plan $::env(ECO_PLAN)]
dict for {name row} $plan {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    eco_fail "planned net $name is not in the patched database"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set encoder [odb::dbWireEncoder]
set current ""
set file [open $::env(ECO_WIRING)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name layer steps
  if {![dict exists $plan $name]} {
    eco_fail "$name has spliced wiring but is not planned"
  }
  if {$name ne $current} {
    if {$current ne ""} {
      $encoder end
    }
    $encoder begin [odb::dbWire_create [$block findNet $name]]
    set current $name
  }
  $encoder newPath [$tech findLayer $layer] ROUTED
  foreach step $steps {
    switch [lindex $step 0] {
      P {
        $encoder addPoint [lindex $step 1] [lindex $step 2]
      }
      V {
        set via [$tech findVia [lindex $step 1]]
        if {$via == "NULL"} {
          eco_fail "$name uses [lindex $step 1], which is no via of the technology"
        }
        $encoder addTechVia $via
      }
      R {
        $encoder addRect {*}[lrange $step 1 4]
      }
      default {
        eco_fail "$name: cannot encode $step"
      }
    }
  }
}
if {$current ne ""} {
  $encoder end
}
close $file
write_db $out/6_1_fill.odb
write_def $out/final.def
eco_time database

# CHANGED NETS
set failures 0
proc check_fail {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

# CONNECTIVITY
# Pin shapes and wire shapes that touch or overlap on one layer, or meet through a via, are joined; every
# pin of a changed net must end up in one group.
proc find_root {parents item} {
  upvar $parents parent
  while {$parent($item) ne $item} {
    set parent($item) $parent($parent($item))
    set item $parent($item)
  }
  return $item
}

set region {}
dict for {name row} $plan {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    check_fail "$name is not in the final database"
    continue
  }
  if {[lindex $row 0] eq "clear"} {
    if {[$net getWire] != "NULL"} {
      check_fail "$name keeps wiring with [llength [net_terms $net]] pins"
    } else {
      puts "ECO: $name keeps [llength [net_terms $net]] pins and no wiring"
    }
    continue
  }
  set shapes {}
  foreach term [net_terms $net] {
    if {[$term getTypeName] eq "dbBTerm"} {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [pin_name $term]]
        }
      }
    } else {
      foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [pin_name $term]]
      }
    }
  }
  set pins [lsort -unique [lmap shape $shapes {lindex $shape 5}]]
  set index 0
  foreach shape [wire_shapes $net] {
    set kind [lindex $shape 5]
    lappend shapes [lreplace $shape 5 5 [expr {$kind eq "wire" ? "wire[incr index]" : $kind}]]
  }
  array unset parent
  foreach shape $shapes {
    set parent([lindex $shape 5]) [lindex $shape 5]
  }
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer_a ax1 ay1 ax2 ay2 label_a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] layer_b bx1 by1 bx2 by2 label_b
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        set parent([find_root parent $label_a]) [find_root parent $label_b]
      }
    }
  }
  set groups [lsort -unique [lmap pin $pins {find_root parent $pin}]]
  if {[llength $pins] < 2} {
    check_fail "$name has [llength $pins] pins"
  } elseif {[llength $groups] != 1} {
    check_fail "$name: its [llength $pins] pins fall into [llength $groups] groups"
  } else {
    puts "ECO: $name connects its [llength $pins] pins: $pins"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    lappend region [$wire getBBox]
  }
}
eco_time connectivity

# DESIGN RULES OF THE CHANGED REGION
# Each changed net's wiring box, with a margin of 5 um, is checked. The boxes overlap, so a violation
# is counted once, and all go to one report.
set margin [expr {5 * [$tech getDbUnitsPerMicron]}]
set violations [dict create]
set index 0
foreach box $region {
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set report $out/drc_box.rpt
  drt::check_drc -box $area -output_file $report
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file
  file delete $report
  foreach {type sources bbox} $lines {
    if {![string match "violation type:*" $type] || ![string match "*bbox*" $bbox]} {
      eco_fail "cannot read the design rule report: $type"
    }
    dict set violations "$type\n$sources\n$bbox" 1
  }
  incr index
}
set report [open $out/drc.rpt w]
puts -nonewline $report [join [dict keys $violations] \n]
close $report
if {[dict size $violations] > 0} {
  check_fail "[dict size $violations] design rule violations in the changed region, see $out/drc.rpt"
} else {
  puts "ECO: no design rule violation in the changed region ($index boxes)"
}
eco_time drc

# ANTENNAS
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
puts "ECO: check_antennas gives $antenna_violations violations"
if {$antenna_violations > 0} {
  check_fail "$antenna_violations antenna violations"
}
eco_time antennas

puts "ECO: $failures checks failed"
exit [expr {$failures > 0}]
