# Stage check after global placement: it fails on an illegal macro, an unconnected supply, and, in
# every mode, on a constraint that matches nothing or an unconstrained endpoint. Each mode is read in a
# session of its own, since one session holds one set of constraints.

set self [file normalize [info script]]
set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

read_db $::env(RESULTS_DIR)/$::env(HACC_STAGE_DB)
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
set block [ord::get_db_block]

if {[info exists ::env(HACC_CHECK_MODE_SDC)]} {
  # CONSTRAINTS OF ONE MODE
  set unmatched 0
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [unchecked_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        puts "CHECK FAIL: COMMAND $args matches nothing"
        incr ::unmatched
      }
      return $found
    }]
  }
  set sdc $::env(HACC_CHECK_MODE_SDC)
  # each mode as sign-off reads it
  unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
  if {[catch { source $sdc } message]} {
    puts "CHECK FAIL: $sdc does not read: $message"
    exit 1
  }
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set open 0
  foreach line [split $report \n] {
    if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $line -> count]} { set open $count }
  }
  if {$open > 0} {
    puts $report
    puts "CHECK FAIL: $open unconstrained endpoints in [file tail $sdc]"
  }
  puts "CHECK MODE [file tail $sdc]: $unmatched unmatched, $open unconstrained"
  exit [expr {$unmatched + $open > 0}]
}

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, and overlaps no other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
      && [$inst getPlacementStatus] ne "FIXED"} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "CHECK MACROS: [llength $macros]"

# SUPPLIES
# Every supply pin is on a supply net, and every supply net forms one grid from its pins. Cells are not
# on their rows before legalization, so the grid itself is checked, as at the floorplan.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      incr open_supplies
    }
  }
}
if {$open_supplies >= 10} { fail "$open_supplies supply pins unconnected in all" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch { check_power_grid -net [$net getName] -floorplanning } message]} {
    fail "supply net [$net getName] does not reach every instance: $message"
  }
}
puts "CHECK SUPPLIES: $open_supplies open pins"

# MODES
foreach sdc $::env(HACC_MODE_SDC_FILES) {
  set ::env(HACC_CHECK_MODE_SDC) $sdc
  if {[catch { exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $self >@ stdout 2>@ stderr }]} {
    fail "constraints of [file tail $sdc]"
  }
}
unset ::env(HACC_CHECK_MODE_SDC)

if {$failures} {
  puts "CHECK STAGE FAILED: $failures"
  exit 1
}
puts "CHECK STAGE PASSED"
