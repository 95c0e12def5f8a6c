# CLOCK
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Functional mode holds the scan enable and the test mode low, so the scan muxes, the clock gates' test
# enables and the gated scan outputs take their functional values. The layout flow leaves them free
# (FLOW_FREE_TEST_PINS), so that shift paths are repaired for hold as well.
if {![info exists ::env(FLOW_FREE_TEST_PINS)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Both pins are static in every mode, so the flow times only the scan paths between flops.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# SPARE CLOCK GATES
# The timer's model of the gate passes the clock only with GATE high and ignores its scan enable, so with
# GATE on its tie cell it would hold the spare flops in shift mode too. The gates are set open in every
# mode: the spare flops are timed as clocked, as they are in shift mode, and in functional mode, where
# the gates hold them, only paths that never switch are added. The layout adds the gates after synthesis.
set spare_enables [get_pins -quiet spare_gate_*/GATE]
if {[llength $spare_enables]} {
  set_case_analysis 1 $spare_enables
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports hist_out_data*]
set_load 0.020 [get_ports {bist_done bist_fail* scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Histogram data reaches the pins through the strip below the partition, about 0.4 ns after the die
# ports' 3.9 ns in and 3.5 ns out.
set_input_delay {*}$outside -max 4.3 [get_ports hist_in_data*]
set_input_delay {*}$outside -min 0.0 [get_ports hist_in_data*]
set_output_delay {*}$outside -max 3.9 [get_ports hist_out_data*]
# The top's port paths are a buffer long, and its tree and derates bring the partition's outputs up to
# 0.1 ns early against the top's own registers at the fast corner. The partition keeps 0.2 ns of hold
# in hand at these outputs, where its logic region has room for the delay, rather than the strip.
set_output_delay {*}$outside -min -0.2 [get_ports hist_out_data*]

# The valid is qualified at the die port and fanned out along the row to all four partitions.
set_input_delay {*}$outside -max 5.0 [get_ports hist_in_valid]
set_input_delay {*}$outside -min 0.0 [get_ports hist_in_valid]

# Zone descriptor, root gate enable, reset and BIST control come from top registers under the top
# macros, up to 2 mm away.
set_input_delay {*}$outside -max 4.5 [get_ports {zone_* clock_enable bist_start rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {zone_* clock_enable bist_start rst_n}]
set_output_delay {*}$outside -max 4.5 [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail*}]

# Test pins share the top's budget.
set_input_delay {*}$outside -max 4.35 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 4.35 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
