# The spare clock gates leave the tree builder's view: their clock inputs are taken off before the tree
# is built and put back after it (spare_tree.tcl). Left on, the builder balances the spare flops, a gate
# and a region's tree below their source, against the rest, and in the first such run the partition's
# tree ended 0.29 ns later than release 1.2's (2.37 against 2.08 ns at its latest register).
global spare_gate_sources
set spare_gate_sources {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_gate_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} { utl::error FLW 966 "[$inst getName] has no clock" }
  dict set spare_gate_sources [$inst getName] [[$clock getNet] getName]
  $inst setDoNotTouch 0
  $clock disconnect
  $inst setDoNotTouch 1
}
utl::info FLW 967 "[dict size $spare_gate_sources] spare clock gates taken off their clocks for the tree"
