# The cells that rst_n reaches through buffers alone, the two reset synchronizers and the reset
# bypass, stand next to the rst_n pin. Its paths are bounded by a maximum delay that also counts the
# clock tree's mean latency, through the input delay, so the paths themselves must stay short.

set block [ord::get_db_block]
set core [$block getCoreArea]
set port [$block findBTerm $::env(HACC_RESET_PORT)]
set pin_box [$port getBBox]

# loads of the port net, through buffers
set cells {}
set front [list [$port getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      lappend front [[$inst findITerm X] getNet]
    } else {
      lappend cells $inst
    }
  }
}
if {![llength $cells]} { utl::error FLW 980 "$::env(HACC_RESET_PORT) reaches no cell" }

set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 20000)}]
set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 20000)}]
foreach inst [lsort -unique $cells] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 981 "[llength [lsort -unique $cells]] cells on $::env(HACC_RESET_PORT) moved to its pin"
