create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay -clock clk -max 4.3 [get_ports hist_in_*]
set_input_delay -clock clk -max 4.5 [get_ports {zone_* clock_enable bist_start rst_n}]
set_output_delay -clock clk -max 3.9 [get_ports hist_output_data*]
