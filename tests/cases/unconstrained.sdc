create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_input_delay 2.2 -clock clk_core [get_ports cap_valid_missing]
