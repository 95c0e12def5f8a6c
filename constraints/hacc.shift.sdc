# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift mode holds the scan enable and the test mode high, so every flop shifts, the clock gates pass
# the clock, the reset synchronizers are bypassed, the macros stay disabled and the scan outputs
# follow the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shifting needs every flop out of reset, so the tester holds rst_n released for the whole of shift.
# With the synchronizers bypassed the pin would otherwise reach every core reset.
set_case_analysis 1 [get_ports rst_n]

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
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# The AHB ports, hresetn and chain 4 are on hclk, all others on clk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set core_inputs [concat [get_ports {hist_in_* intensity_data* intensity_first intensity_valid rst_n scan_en
  test_mode}] $core_chains]
set core_outputs [concat [get_ports {hist_out_* intensity_ready}] $core_chain_outputs]
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[4]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* irq scan_out[4]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# CROSSINGS
# clk and hclk stay asynchronous in shift. Chains never cross between them, and the remaining
# functional crossings end on synchronizers or held handshake data, so they are bounded in length and
# have no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
