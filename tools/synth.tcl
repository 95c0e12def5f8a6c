set level [lindex $argv 0]
set sad_elements [lindex $argv 1]
set out [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build/$level"}]
set sdc [expr {[llength $argv] > 3 ? [lindex $argv 3] : "constraints/$level.func.sdc"}]
if {$level ni {hacc hacc_partition} || !($sad_elements eq "default" || [string is integer -strict $sad_elements])} {
  error "usage: gatesyn tools/synth.tcl hacc|hacc_partition SAD_ELEMENTS|default \[OUTPUT_FOLDER \[SDC\]\]"
}
file mkdir $out
set_thread_count 4

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The platform's barred cells, less sg13g2_slgcp_1, which the clock gate wrapper instantiates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1

# SOURCES
# build/LEVEL/sources.f holds the files of designs/LEVEL.json in their order; a fifth argument names
# another list (a patched copy of the sources)
set sources_list [expr {[llength $argv] > 4 ? [lindex $argv 4] : "build/$level/sources.f"}]
set list [open $sources_list]
set sources [split [string trim [read $list]] "\n"]
close $list
# "default" leaves SAD_ELEMENTS at the RTL's value, which sign-off reads
if {$level eq "hacc"} {
  if {$sad_elements ne "default"} {
    read_rtl -parameter SAD_ELEMENTS=$sad_elements
  }
  read_rtl -top hacc -blackbox hacc_partition {*}$sources
  set_reset_inputs {rst_n hresetn}
  # The partition's rst_n and clock_enable are timed inputs, not a reset and a clock of the top
  set_design_rules -plain_box_pins
} else {
  read_rtl -top hacc_partition {*}$sources
  set_reset_inputs {rst_n}
}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the register-level checks of the
# netlist against the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
link_design
read_sdc -read_dir /opt/signoff $sdc

# Gates that the RTL places stay, also where an enable is constant
set gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
