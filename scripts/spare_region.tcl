# Spare clock regions in a timing session: the cells and clock pins behind a spare gate, and which tie
# drives its GATE. The caller defines fail.

# region_of GATE: {cells pins flops} of the gate's region. Cells are the gate and every buffer or
# inverter below GCLK, pins every pin on the gated clock's nets, flops the registers' clock pins.
proc region_of {gate} {
  set start [get_pins -quiet $gate/GCLK]
  if {[llength $start] != 1} { fail "no spare gate $gate" }
  set cells [list [get_cells $gate]]
  set pins {}
  set flops {}
  set drivers [list $start]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    lappend pins $driver
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] != 1} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $load
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend cells $cell
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
        lappend cells $cell
        lappend flops $load
      } else {
        fail "$gate's clock reaches [get_full_name $load] of a $master"
      }
    }
  }
  if {![llength $flops]} { fail "$gate clocks no flop" }
  return [list $cells $pins $flops]
}

# gate_tie GATE: the tie cell that drives its GATE pin (tiehi or tielo), or fails
proc gate_tie {gate} {
  set net [get_nets -quiet -of_objects [get_pins $gate/GATE]]
  if {[llength $net] != 1} { fail "$gate/GATE is on no net" }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { fail "$gate/GATE has [llength $drivers] drivers" }
  set driver [get_full_name $drivers]
  if {$driver eq "${gate}_tiehi/L_HI"} { return tiehi }
  if {$driver eq "${gate}_tielo/L_LO"} { return tielo }
  fail "$gate/GATE is driven by $driver, not by its own tie"
}

proc spare_gates {} {
  set gates {}
  foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set name [get_full_name $cell]
    if {[regexp {(^|/)spare_gate_[0-9]+$} $name]} { lappend gates $name }
  }
  return [lsort $gates]
}
