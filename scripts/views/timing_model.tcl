set level $::env(LEVEL)

# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# PARASITICS
# The SDC's port budgets count from the mean clock arrival, which needs the tree's parasitics, and a load that the
# SDC sets reaches a net's reduced model only when its SPEF is read again.
read_spef $::env(SPEF)

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the clock ports lose it.
set stream [open $::env(SDC)]
set constraints [read $stream]
close $stream
set pattern {^(set_driving_cell\s.*)\[all_inputs\]\s*$}
if {![regsub -all -line $pattern $constraints {\1[all_inputs -no_clocks]} constraints]} {
  puts "FAIL: $::env(SDC) sets no driving cell on \[all_inputs\] to take off the clock ports"
  exit 1
}
set model_sdc $::env(WORK)/${level}_model.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $constraints
close $stream

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -cell_name $level $::env(LIB)
