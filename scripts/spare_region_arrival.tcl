# Clock arrival at a spare region's flops against the flops around it, on the flat design of both
# levels at one corner: the same clock, and within the spare reach of one of the region's flops.
set ::check "spare region arrival"
source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] spare_region.tcl]
set gate [required REGION_GATE]
set reach [required REGION_REACH_UM]
set def_path [existing [required REGION_DEF]]
set tsv_path [required REGION_ARRIVAL_TSV]

# THE GATE
set tie [gate_tie $gate]
if {$tie ne "tiehi"} { fail "$gate has GATE on its $tie, not on its tiehi" }
lassign [region_of $gate] cells pins flops

# PLACES
# Origins of the flops of the top and of each partition instance (placed unturned), from the DEF
# components, with the writer's escapes taken out
set block_def [existing [required REGION_BLOCK_DEF]]

# def_cells PATH PATTERN: {name master x y orient} of each placed component whose master matches
proc def_cells {path pattern} {
  set cells {}
  set file [open $path]
  set section 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set section 1; continue }
    if {$line eq "END COMPONENTS"} break
    if {$section && [regexp {^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]
        && [regexp $pattern $master]} {
      lappend cells [list [string map {\\ {}} $name] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient]
    }
  }
  close $file
  return $cells
}

set flop_pattern {^sg13g2_s?df}
set places [dict create]
foreach cell [def_cells $def_path $flop_pattern] {
  lassign $cell name master x y
  dict set places $name [list $x $y]
}
set block_flops [def_cells $block_def $flop_pattern]
foreach instance [def_cells $def_path "^$block\$"] {
  lassign $instance prefix master bx by orient
  if {$orient ne "N"} { fail "$prefix is placed $orient; only unturned partitions are handled" }
  foreach cell $block_flops {
    lassign $cell name master x y
    dict set places $prefix/$name [list [expr {$bx + $x}] [expr {$by + $y}]]
  }
}
if {![llength $block_flops] || [dict size $places] <= [llength $block_flops]} { fail "no placed flops in $def_path or $block_def" }

# FLOPS AROUND THE REGION
# Registers of the region's clock at both levels, other than spare flops, within reach of one of the
# region's flops
set clock_name [required REGION_CLOCK]
set clocked [dict create]
foreach pin [all_registers -clock_pins -clock $clock_name] { dict set clocked [get_full_name $pin] $pin }
set region_places {}
foreach pin $flops {
  set name [get_full_name $pin]
  if {![dict exists $clocked $name]} { fail "$name of $gate's region is not clocked by $clock_name" }
  set instance [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  if {![dict exists $places $instance]} { fail "$instance is not placed in $def_path" }
  lappend region_places [dict get $places $instance]
}
set around {}
dict for {name pin} $clocked {
  set instance [string map {\\ {}} [file dirname $name]]
  if {[string match spare_* [file tail $instance]] || ![dict exists $places $instance]} continue
  lassign [dict get $places $instance] x y
  foreach place $region_places {
    lassign $place rx ry
    if {abs($x - $rx) + abs($y - $ry) <= $reach} { lappend around $pin; break }
  }
}
puts "ARRIVAL [dict size $places] placed flops, [dict size $clocked] clock pins on $clock_name, [llength $around] of them within $reach um of $gate's [llength $flops] flops"
if {![llength $around]} { fail "no $clock_name flop within $reach um of $gate's region" }

# ARRIVALS
# Late and early arrival of the rising clock edge, with the derates of the constraints
proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || $value <= 0.0} { fail "no propagated arrival at [get_full_name $pin] ($value)" }
    lappend values $value
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

set tsv [open $tsv_path w]
puts $tsv [join {mode corner gate group edge pins min_ns mean_ns max_ns} \t]
foreach edge {late early} property {arrival_max_rise arrival_min_rise} {
  foreach group {region around} pins [list $flops $around] {
    lassign [arrivals $pins $property] count low mean high
    set figure($group,$edge) $mean
    puts [format "ARRIVAL %s %s %s %s %s: %d flops, %.3f / %.3f / %.3f ns (min / mean / max)" \
      $mode $corner $gate $group $edge $count $low $mean $high]
    puts $tsv [join [list $mode $corner $gate $group $edge $count [format %.4f $low] [format %.4f $mean] [format %.4f $high]] \t]
  }
  puts [format "ARRIVAL %s %s %s: region's mean %+.3f ns from the flops around it (%s)" \
    $mode $corner $gate [expr {$figure(region,$edge) - $figure(around,$edge)}] $edge]
}
close $tsv
puts "PASS spare region arrival written to $tsv_path"
