# Each flop becomes its scan twin in place. The scan data input is left open and the scan enable joins
# the scan_en port; the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?)_([12])$} $name -> kind drive]} continue
  set twin [$db findMaster sg13g2_s${kind}_$drive]
  if {$twin eq "NULL"} { utl::error FLW 910 "no scan twin for $name" }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 911 "$swapped flops replaced by scan flops"
