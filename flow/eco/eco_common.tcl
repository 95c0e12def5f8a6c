set eco_clock [clock milliseconds]

proc eco_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

# eco_time STEP: wall time since the last step
proc eco_time {step} {
  set now [clock milliseconds]
  puts [format "ECO TIME %-16s %8.1f s" $step [expr {($now - $::eco_clock) / 1000.0}]]
  set ::eco_clock $now
}

proc read_eco_lefs {} {
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# read_plan FILE: net -> {mode scratch_pins target}; the pins are * for all, the target - for none
proc read_plan {path} {
  set plan [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      eco_fail "$path: cannot read row: $line"
    }
    lassign $fields name mode pins target
    if {$pins ni {* -}} {
      set pins [split $pins ,]
    }
    if {$target ne "-"} {
      set target [split $target ,]
    }
    dict set plan $name [list $mode $pins $target]
  }
  close $file
  if {[dict size $plan] == 0} {
    eco_fail "$path has no rows"
  }
  return $plan
}

proc pin_name {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    return PIN:[$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc net_terms {net} {
  return [concat [$net getITerms] [$net getBTerms]]
}

# wire_shapes NET: {layer x1 y1 x2 y2 kind} for each shape of the wire; a via gives the boxes of its
# layers, all of the kind viaN, N counting the vias
proc wire_shapes {net} {
  set shapes {}
  set vias 0
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      incr vias
      lassign [$shape getViaXY] x y
      foreach via_box [$via getBoxes] {
        lappend shapes [list [[$via_box getTechLayer] getName] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                          [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}] via$vias]
      }
    } else {
      set box [$shape getBox]
      lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
    }
  }
  return $shapes
}

# make_special NET ?SPECIAL?: its wiring becomes special shapes of the same layers, vias and boxes, and
# the net special unless SPECIAL is 0. A net that stays regular keeps only the Metal2 box of a via from
# Metal1 and loses its shapes on Metal1, which land on pins that are taken off the net in the scratch
# session.
proc make_special {net {special 1}} {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        if {$special || [[$via getBottomLayer] getName] ne "Metal1"} {
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
          lassign [$shape getViaXY] x y
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {[$layer getName] eq "Metal2"} {
              odb::dbSBox_create $swire $layer [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}] NONE
            }
          }
        }
      } elseif {$special || [[$shape getTechLayer] getName] ne "Metal1"} {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  if {$special} {
    $net setSpecial
  }
}
