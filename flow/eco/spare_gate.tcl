# Turns on one spare clock gate of the routed, filled top: its GATE leaves the tielo for the tiehi.
# Reads HACC_ECO_BASE and ECO_CLOCK, and ECO_GATE if a gate is named; writes into HACC_ECO_OUT the
# patched database, DEF and netlist, the change list (changes.tsv) and the regions it chose from.

source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(HACC_ECO_BASE)
set block [ord::get_db_block]
set out $::env(HACC_ECO_OUT)
file mkdir $out

# CLOCK TRACE
# A tree cell passes its clock from A (buffers, inverters) or CLK (clock gates).
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# region NET: the flops and tree cells that the gated clock reaches
proc region {net} {
  set flops 0
  set cells 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
        incr flops
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list $flops $cells]
}

# CHOICE
# The gate on the rehearsal's clock with the largest region: the most tree cells, then the most spare
# flops, then the lowest number. Its clock costs the most to turn on and its tree spans furthest.
set clock_name $::env(ECO_CLOCK)
set regions {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_gate_\d+$} [$inst getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [region [[$inst findITerm GCLK] getNet]] flops cells
  lappend regions [list [$inst getName] $clock $flops $cells]
}
if {![llength $regions]} { eco_fail "no spare clock gate in the base" }
set regions [lsort -index 0 $regions]
set table [open $out/regions.tsv w]
puts $table [join {gate clock flops tree_cells} \t]
foreach row $regions { puts $table [join $row \t] }
close $table

set named [expr {[info exists ::env(ECO_GATE)] ? [string trim $::env(ECO_GATE)] : ""}]
set candidates [lsearch -all -inline -index 1 -exact $regions $clock_name]
if {$named ne ""} {
  set candidates [lsearch -all -inline -index 0 -exact $candidates $named]
}
if {![llength $candidates]} { eco_fail "no spare clock gate [expr {$named ne {} ? "$named " : {}}]on $clock_name" }
set chosen [lindex [lsort -integer -decreasing -index 3 [lsort -integer -decreasing -index 2 [lsort -index 0 $candidates]]] 0]
lassign $chosen gate_name clock flops cells
puts "ECO: $gate_name on $clock, $flops spare flops and $cells tree cells, of [llength $regions] gates"

# CHANGE
# GATE leaves the tielo's net, which keeps its driver alone, for a new net on the tiehi's output.
set gate [$block findInst $gate_name]
set low [$block findInst ${gate_name}_tielo]
set high [$block findInst ${gate_name}_tiehi]
if {$low eq "NULL" || $high eq "NULL"} { eco_fail "$gate_name has no tielo or tiehi of its own" }
set enable [[$gate findITerm GATE] getNet]
set low_pin [$low findITerm L_LO]
set high_pin [$high findITerm L_HI]
if {$enable eq "NULL" || [$low_pin getNet] ne $enable} { eco_fail "$gate_name/GATE is not on its tielo's net" }
if {[$high_pin getNet] ne "NULL"} { eco_fail "${gate_name}_tiehi/L_HI already drives [[$high_pin getNet] getName]" }

set on_name ${gate_name}_enable_high
if {[$block findNet $on_name] ne "NULL"} { eco_fail "net $on_name exists" }
foreach item [list $gate $low $high $enable] { $item setDoNotTouch 0 }
[$gate findITerm GATE] disconnect
set on [odb::dbNet_create $block $on_name]
$on setSigType SIGNAL
$high_pin connect $on
[$gate findITerm GATE] connect $on
foreach item [list $gate $low $high $enable $on] { $item setDoNotTouch 1 }

set changes [open $out/changes.tsv w]
puts $changes [join [list [$enable getName] rewired "" $gate_name/GATE] \t]
puts $changes [join [list $on_name new "${gate_name}_tiehi/L_HI,$gate_name/GATE" ""] \t]
close $changes
set choice [open $out/gate.txt w]
puts $choice $gate_name
close $choice

# OUTPUTS
write_db $out/patched.odb
write_def $out/patched.def
# The netlist leaves out the cells without a function, as the final report does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]
        || [$master getName] eq "sg13g2_antennanp"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/patched.v
