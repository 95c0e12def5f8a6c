# CLOCK
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift mode holds the scan enable and the test mode high, so every flop shifts, the clock gates pass
# the clock, the macros stay disabled and the scan outputs follow the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
