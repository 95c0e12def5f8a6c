# Scratch route of the nets of a metal-only change, as the plan of scripts/eco_route.py gives them.
# Every other net is made special, with its wiring as special shapes, so that the router takes it as
# fixed metal. The routes are spliced into the patched DEF afterwards and never kept as a database.

source [file join [file dirname [info script]] eco_common.tcl]

# INPUTS
read_eco_lefs
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scratch $::env(ECO_SCRATCH)
file mkdir $scratch
set plan [read_plan $::env(ECO_PLAN)]
set instances_before [llength [$block getInsts]]
eco_time inputs

# SCRATCH NETS
# The scratch DEF holds the old wiring that each net keeps. A pruned net is fixed with it. A stub or a
# cut end has it as special shapes of its own, keeps only the pins that it does not reach, and is
# joined to a temporary pin on it.
set routed {}
set temporary 0
dict for {name row} $plan {
  lassign $row mode scratch_pins target
  if {$mode in {prune clear}} {
    continue
  }
  set net [$block findNet $name]
  if {$net == "NULL"} {
    eco_fail "planned net $name is not in the patched design"
  }
  lappend routed $name
  make_special $net 0
  if {$scratch_pins ne "*"} {
    foreach term [net_terms $net] {
      if {[pin_name $term] ni $scratch_pins} {
        $term disconnect
      }
    }
  }
  if {$target ne "-"} {
    lassign $target layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $net eco_target_$temporary]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr temporary
  }
}

# FIXED NETS
set fixed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  make_special $net
  incr fixed
}
puts "ECO: $fixed nets fixed as special wiring, [llength $routed] nets to route, $temporary temporary pins"
eco_time special

# ROUTING LAYERS
# Signal wires keep to Metal2 and Metal3, with the layer adjustments of the base route.
set_routing_layers -signal Metal2-Metal3
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30

# GLOBAL ROUTE
global_route -guide_file $scratch/route.guide -verbose
eco_time global_route

# DETAILED ROUTE
# Further options of the router come from the flow's DETAILED_ROUTE_ARGS.
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -output_drc $scratch/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
eco_time detailed_route

# NO NEW CELLS
set added [expr {[llength [$block getInsts]] - $instances_before}]
if {$added != 0} {
  eco_fail "the route added $added cells"
}

# SCRATCH RESULT
# The special copies go first, since the DEF writer refuses their boxes of odd width and height.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $scratch/routed.def
eco_time write
