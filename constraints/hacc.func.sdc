# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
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
# Functional mode holds the scan enable and the test mode low, so the scan muxes, the clock gates' test
# enables, the reset bypass and the gated scan outputs take their functional values. The layout flow
# leaves them free (FLOW_FREE_TEST_PINS), so that shift paths are repaired for hold as well.
if {![info exists ::env(FLOW_FREE_TEST_PINS)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Both pins are static in every mode, so the flow times only the scan paths between flops.
  set_false_path -from [get_ports {scan_en test_mode}]
  # With test_mode free the reset bypass would carry rst_n to every core flop. That path exists only
  # in shift, where rst_n is held released, so the flow does not buffer the reset tree for it.
  set_false_path -from [get_ports rst_n] -through [get_pins -hierarchical *u_bypass/A1]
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
set_load 0.010 [get_ports hist_out_*]
set_load 0.020 [get_ports {intensity_ready hreadyout hresp hrdata* irq scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Histogram ports, neighbours adjacent
set_input_delay {*}$core -max 3.9 [get_ports hist_in_*]
set_input_delay {*}$core -min 0.0 [get_ports hist_in_*]
set_output_delay {*}$core -max 3.5 [get_ports hist_out_*]
set_output_delay {*}$core -min 0.0 [get_ports hist_out_*]

# Intensity port, front end across the die
set_input_delay {*}$core -max 4.35 [get_ports {intensity_data* intensity_first intensity_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {intensity_data* intensity_first intensity_valid}]
set_output_delay {*}$core -max 4.35 [get_ports intensity_ready]
set_output_delay {*}$core -min 0.0 [get_ports intensity_ready]

# AHB-Lite on hclk. hresetn is released on an hclk edge, so it is timed as a synchronous input.
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$fabric -max 11.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 11.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs
set_input_delay {*}$fabric -max 4.35 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# Core reset
set_input_delay {*}$core -max 4.35 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Test pins: chain 4 is on hclk, all others on clk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core -max 4.35 [concat [get_ports {scan_en test_mode}] $core_chains]
set_input_delay {*}$core -min 0.0 [concat [get_ports {scan_en test_mode}] $core_chains]
set_output_delay {*}$core -max 4.35 $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_input_delay {*}$fabric -max 4.35 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max 4.35 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[4]}]

# CROSSINGS
# clk and hclk are asynchronous. Every path between them ends on a two-flop synchronizer or on address
# and data held stable by the request and acknowledge handshake, so it is bounded in length, and its
# hold check, which compares unrelated edges, is removed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous and is released through the reset synchronizer, so its paths are bounded in
# length and have no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
