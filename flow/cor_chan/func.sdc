# CLOCK
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds the scan enable low. The flow leaves it free so that its hold repair also sees the
# shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# A top register drives every input and takes every output across the strip, at most 500 um from the pin
# region. That wire and its two buf_4 repeaters take about 0.45 ns at slow, a clock-to-output 0.5 ns, and the
# residual skew between the top's tree and this one up to 0.3 ns. The top keeps 2.2 ns for an input and 3.0 ns
# for an output, which also covers its collect mux. The reset leaves the top's synchronizer through a tree that
# spans the die.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set top_inputs [get_ports {cap_* cor_* rep_* acc_pop}]
set_input_delay {*}$outside -max 2.2 $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs

set top_outputs [get_ports {acc_valid acc_data[*]}]
set_output_delay {*}$outside -max 3.0 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

set_input_delay {*}$outside -max 3.0 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# Scan ports have no budget of their own and take half the period.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.35 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.35 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
