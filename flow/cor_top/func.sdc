# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_pt -period 8.0 [get_ports clk_pt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_pt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pt]

# The two clocks are unrelated, but no path joins them, so they get no clock group. A group would match no path,
# and it would hide any crossing that a change brought in.

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds the test controls low. The flow leaves scan_en free so that its hold repair also sees
# the shift paths.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# The flow repairs input hold FLOW_INPUT_HOLD_MARGIN beyond the budget. Flat timing of both levels counts the
# budgets from the mean arrival of every register, the partitions' too, which put the input ports' hold up to
# 0.07 ns below the top's own sign-off on the first pass.
set input_min [expr {[info exists ::env(FLOW_INPUT_HOLD_MARGIN)] ? -$::env(FLOW_INPUT_HOLD_MARGIN) : 0.0}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set pass [at_mean_arrival clk_pt]

# Samples
set_input_delay {*}$core -max 3.5 [get_ports {smp_valid smp_start smp_data[*]}]
set_input_delay {*}$core -min $input_min [get_ports {smp_valid smp_start smp_data[*]}]

# Packets
set_input_delay {*}$core -max 4.8 [get_ports {pkt_valid pkt_data[*]}]
set_input_delay {*}$core -min $input_min [get_ports {pkt_valid pkt_data[*]}]
set_output_delay {*}$core -max 4.8 [get_ports pkt_ready]
set_output_delay {*}$core -min 0.0 [get_ports pkt_ready]

# Results
set_input_delay {*}$core -max 4.35 [get_ports res_ready]
set_input_delay {*}$core -min $input_min [get_ports res_ready]
set_output_delay {*}$core -max 4.35 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# Pass-through
set_input_delay {*}$pass -max 3.6 [get_ports {pt_in[*]}]
set_input_delay {*}$pass -min $input_min [get_ports {pt_in[*]}]
set_output_delay {*}$pass -max 3.6 [get_ports {pt_out[*]}]
set_output_delay {*}$pass -min 0.0 [get_ports {pt_out[*]}]

# Scan
# Scan ports have no budget of their own and take half the period. The enables reach both domains, and chain 18
# is the pass-through domain's.
foreach clock {clk_core clk_pt} period {8.695 8.0} {
  set outside [at_mean_arrival $clock]
  set half [expr {$period / 2}]
  set_input_delay {*}$outside -max $half -add_delay [get_ports {scan_en scan_mode}]
  set_input_delay {*}$outside -min $input_min -add_delay [get_ports {scan_en scan_mode}]
}
# With scan_en left free for the flow, a register sees the enable's delay against both clocks, and the timer pairs
# a clk_pt launch with a clk_core capture and the reverse at whatever edges lie closest. Only the pairing with the
# register's own clock exists: the tester drives scan_en against the clock of the chains it shifts.
# Its setup at this period is no concern either: scan_en switches only in shift mode, whose 40 ns period the
# shift constraints time, while the partitions' models put their whole scan_en trees on it.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -from [get_clocks clk_pt] -through [get_ports scan_en] -to [get_clocks clk_core]
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_pt]
}
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay {*}$core -max 4.35 $core_scan_in
set_input_delay {*}$core -min $input_min $core_scan_in
set_output_delay {*}$core -max 4.35 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$pass -max 4.0 [get_ports {scan_in[18]}]
set_input_delay {*}$pass -min $input_min [get_ports {scan_in[18]}]
set_output_delay {*}$pass -max 4.0 [get_ports {scan_out[18]}]
set_output_delay {*}$pass -min 0.0 [get_ports {scan_out[18]}]

# RESETS
# Both resets are asserted at any time and released through their domain's two-stage synchronizer, so only the
# wire to the first stages is bounded and removal is not checked.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_pt_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pt_n}]
