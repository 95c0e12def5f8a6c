# Release 1.2 on the routed, filled top of release 1.1: the new connections of the BIST-failure
# interrupt, the revision and the scan_in[9] buffer, made with spare cells on metal only.
# Reads HACC_ECO_BASE (the base database), writes HACC_ECO_OUT/patched.odb, patched.def, patched.v
# and changes.tsv.

read_db $::env(HACC_ECO_BASE)
set block [ord::get_db_block]
set changes {}

# HELPERS
# A spare cell is taken by name, and only at the place that the base gives it.
proc spare {group cell x y} {
  set inst [$::block findInst spare_${group}_${cell}]
  if {$inst eq "NULL"} { error "no spare spare_${group}_${cell}" }
  lassign [$inst getLocation] ix iy
  set units [$::block getDbUnitsPerMicron]
  if {abs($ix - round($x * $units)) > 0 || abs($iy - round($y * $units)) > 0} {
    error "spare_${group}_${cell} is at [expr {$ix / double($units)}] [expr {$iy / double($units)}], not $x $y"
  }
  # Spares are dont_touch in the base; the flag comes back once the edits are done.
  $inst setDoNotTouch 0
  lappend ::touched_spares $inst
  return $inst
}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc note {net kind pin} {
  dict lappend ::changes [$net getName] "$kind [pin_name $pin]"
}

# Moves a pin to a net: from a tie of the spare's own group, or from the net that it had.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach item [list $old $net] {
    if {$item eq "NULL" || ![$item isDoNotTouch]} { continue }
    # Ties and port nets are dont_touch in the base; both get their flag back
    if {![string match "spare_*_tie*" [$item getName]] && [llength [$item getBTerms]] == 0} {
      error "[$item getName] is dont_touch"
    }
    $item setDoNotTouch 0
    lappend ::touched_nets $item
  }
  if {$old ne "NULL"} {
    if {[string match "spare_*_tie*" [$old getName]] && ![string match "[join [lrange [split [$inst getName] _] 0 1] _]_*" [$old getName]]} {
      error "[pin_name $iterm] is tied to another group's [$old getName]"
    }
    note $old removed $iterm
    $iterm disconnect
  }
  $iterm connect $net
  note $net added $iterm
}

proc drive {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { error "[pin_name $iterm] is already on [[$iterm getNet] getName]" }
  $iterm connect $net
  note $net added $iterm
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::changes $name {}
  lappend ::new_nets $name
  return $net
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set new_nets {}
set touched_spares {}
set touched_nets {}

# GROUPS
# The two new registers take the flops of the two groups on clk nearest to the cells they join
# (groups 98 and 26); the AHB corner's spare flops are on hclk. Group 97 stands beside the read
# data register of bit 0, and group 20 is the nearest to the scan_in[9] pin.
set status_flop  [spare 98 sdfrbp_1_0 909.60 1508.22]
set fail_nand    [spare 98 nand2_2_0 917.28 1512.00]
set event_nand   [spare 98 nand2_2_1 920.16 1512.00]
set keep_gate    [spare 98 o21ai_1_0 931.20 1512.00]
set status_gate  [spare 98 a21oi_1_0 928.80 1512.00]
set read_nor     [spare 98 nor2_2_0 923.04 1512.00]
set read_mux     [spare 98 mux2_2_0 927.84 1508.22]
set enable_flop  [spare 26 sdfrbp_1_0 777.60 1685.88]
set enable_mux   [spare 26 mux2_2_0 795.84 1685.88]
set irq_gate     [spare 26 a21oi_1_0 796.80 1689.66]
set irq_inv      [spare 26 inv_2_0 777.60 1693.44]
set read_nand    [spare 26 nand2_2_0 785.28 1689.66]
set read_inv     [spare 26 inv_2_1 779.52 1693.44]
set read_or      [spare 26 nand2_2_1 788.16 1689.66]
set id_nand      [spare 97 nand2_2_0 461.28 1512.00]
set id_inv       [spare 97 inv_2_0 453.60 1515.78]
set scan_buffer  [spare 20 buf_4_0 4831.68 1239.84]

# EXISTING NETS
# The BIST-fail OR is split across two nets of the status read, whose AND is its complement.
set bist_finished  [existing_net u_bist.bist_finished]
set no_fail_low    [existing_net _01003_]
set no_fail_high   [existing_net _01019_]
set write5_n       [existing_net _01680_]
set wdata4_n       [existing_net net4218]
set wdata4         [existing_net u_ahb_slave.request_wdata\[4\]]
set write6         [existing_net _01929_]
set irq_any_old    [existing_net _16399_]
set read_low2_n    [existing_net _00866_]
set read_low1      [existing_net _00875_]
set read_page1     [existing_net _00905_]
set read4_old      [existing_net _01071_]
set read0_old_n    [existing_net _00907_]
set address0_n     [existing_net _01217_]
set status_reset   [existing_net net12474]
set enable_reset   [existing_net net12466]
set scan_port      [existing_net scan_in\[9\]]
set status4        [[$status_flop findITerm Q] getNet]
set enable4        [[$enable_flop findITerm Q] getNet]

# IRQ_STATUS[4]
# next = bist_finished & |bist_fail | status4 & ~(write of 1 to bit 4 of IRQ_STATUS)
set fail_any [new_net eco_bist_fail_any]
move_pin $fail_nand A $no_fail_low
move_pin $fail_nand B $no_fail_high
drive $fail_nand Y $fail_any

set fail_event_n [new_net eco_bist_fail_event_n]
move_pin $event_nand A $bist_finished
move_pin $event_nand B $fail_any
drive $event_nand Y $fail_event_n

set status_keep_n [new_net eco_irq_status4_keep_n]
move_pin $keep_gate A1 $write5_n
move_pin $keep_gate A2 $wdata4_n
move_pin $keep_gate B1 $status4
drive $keep_gate Y $status_keep_n

# The a21oi's B1 keeps its tie low, so that it serves as a NAND
set status_next [new_net eco_irq_status4_next]
move_pin $status_gate A1 $fail_event_n
move_pin $status_gate A2 $status_keep_n
drive $status_gate Y $status_next
move_pin $status_flop D $status_next
move_pin $status_flop RESET_B $status_reset

# IRQ_ENABLE[4]
set enable_next [new_net eco_irq_enable4_next]
move_pin $enable_mux A0 $enable4
move_pin $enable_mux A1 $wdata4
move_pin $enable_mux S $write6
drive $enable_mux X $enable_next
move_pin $enable_flop D $enable_next
move_pin $enable_flop RESET_B $enable_reset

set enable4_n [new_net eco_irq_enable4_n]
drive $enable_flop Q_N $enable4_n

# IRQ
# irq_core next = the old OR of bits 0 to 3 | status4 & enable4
set irq_any_n [new_net eco_irq_any_n]
move_pin $irq_gate A1 $status4
move_pin $irq_gate A2 $enable4
move_pin $irq_gate B1 $irq_any_old
drive $irq_gate Y $irq_any_n

set irq_any [new_net eco_irq_any]
move_pin $irq_inv A $irq_any_n
drive $irq_inv Y $irq_any
move_pin [$block findInst {u_regs.irq_core$_DFF_PN0_}] D $irq_any

# READ DATA BIT 4
# Addresses 5 and 6 are the only ones in the low-bit decodes 1 and 2 (mod 4, below 16) that the
# page decode 4 to 7 (and 20 to 23) also selects, so the mux needs only the low-bit decodes.
set read4_enable [new_net eco_read4_enable]
move_pin $read_nor A $enable4_n
move_pin $read_nor B $read_low2_n
drive $read_nor Y $read4_enable

set read4_select [new_net eco_read4_select]
move_pin $read_mux A0 $read4_enable
move_pin $read_mux A1 $status4
move_pin $read_mux S $read_low1
drive $read_mux X $read4_select

set read4_new_n [new_net eco_read4_new_n]
move_pin $read_nand A $read4_select
move_pin $read_nand B $read_page1
drive $read_nand Y $read4_new_n

set read4_old_n [new_net eco_read4_old_n]
move_pin $read_inv A $read4_old
drive $read_inv Y $read4_old_n

set read4 [new_net eco_read4_data]
move_pin $read_or A $read4_old_n
move_pin $read_or B $read4_new_n
drive $read_or Y $read4
move_pin [$block findInst _17176_] A1 $read4

# READ DATA BIT 0
# ID bit 0 reads 1: the read register of bit 0 takes the complement of (old bit 0 | address 0)
set read0 [new_net eco_read0_data]
move_pin $id_nand A $read0_old_n
move_pin $id_nand B $address0_n
drive $id_nand Y $read0

set read0_n [new_net eco_read0_data_n]
move_pin $id_inv A $read0
drive $id_inv Y $read0_n
move_pin [$block findInst _17015_] A2 $read0_n

# SCAN_IN[9]
# The spare buf_4 beside the pin drives the old net to input5541, so the pin sees one buffer input.
set scan_far [new_net eco_scan_in_9_far]
move_pin [$block findInst input5541] A $scan_far
move_pin $scan_buffer A $scan_port
drive $scan_buffer X $scan_far

# FANOUT
# Every net that took a new load stays below the kit's limit of 8.
foreach name [dict keys $changes] {
  set net [$block findNet $name]
  if {[string match "spare_*_tie*" $name]} { continue }
  if {[fanout $net] > 7} { error "$name drives [fanout $net] inputs" }
}

foreach inst $touched_spares {
  $inst setDoNotTouch 1
}
foreach net $touched_nets {
  $net setDoNotTouch 1
}

# OUTPUTS
set out $::env(HACC_ECO_OUT)
file mkdir $out
set table [open $out/changes.tsv w]
foreach name [lsort [dict keys $changes]] {
  set added {}
  set removed {}
  foreach item [dict get $changes $name] {
    lassign $item kind pin
    lappend $kind $pin
  }
  set kind [expr {[lsearch -exact $new_nets $name] >= 0 ? "new" : "rewired"}]
  if {$name eq "scan_in\[9\]"} { set kind split }
  puts $table [join [list $name $kind [join $added ,] [join $removed ,]] "\t"]
}
close $table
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
