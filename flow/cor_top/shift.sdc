# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_pt -period 40.0 [get_ports clk_pt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_pt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pt]

# The two clocks are unrelated, but no path joins them, so they get no clock group. A group would match no path,
# and it would hide any crossing that a change brought in.

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift selects every scan input, opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_pt_n}]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Every port takes half the shift period, against the clock of its domain.
source /opt/signoff/sdc.tcl
# The flow repairs input hold FLOW_INPUT_HOLD_MARGIN beyond the budget. Flat timing of both levels counts the
# budgets from the mean arrival of every register, the partitions' too, which put the input ports' hold up to
# 0.07 ns below the top's own sign-off on the first pass.
set input_min [expr {[info exists ::env(FLOW_INPUT_HOLD_MARGIN)] ? -$::env(FLOW_INPUT_HOLD_MARGIN) : 0.0}]
set core [at_mean_arrival clk_core]
set pass [at_mean_arrival clk_pt]

set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains $chain
}
set core_inputs [get_ports [concat {smp_* pkt_valid pkt_data[*] res_ready scan_en scan_mode rst_core_n} \
  [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]]
set core_outputs [get_ports [concat {pkt_ready res_valid res_data[*]} \
  [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min $input_min $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set pass_inputs [get_ports {pt_in[*] scan_in[18] rst_pt_n}]
set pass_outputs [get_ports {pt_out[*] scan_out[18]}]
set_input_delay {*}$pass -max 20.0 $pass_inputs
set_input_delay {*}$pass -min $input_min $pass_inputs
set_output_delay {*}$pass -max 20.0 $pass_outputs
set_output_delay {*}$pass -min 0.0 $pass_outputs
