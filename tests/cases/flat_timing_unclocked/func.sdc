create_clock -name clk_core -period 8.695 [get_ports -quiet clk]
set_load 0.015 [all_outputs]
