yosys -import

read_rtlil $::env(WORK)/prepared.il

# Registers of the RTL that the netlist dropped get a net of their name in the netlist: their copy or constant.
if {[file exists $::env(WORK)/dropped.tcl]} {
  yosys cd gate
  source $::env(WORK)/dropped.tcl
  yosys cd
}

# Names that only one design holds are made private, so that a shared name leads its net and equiv_make moves
# every reader of that net onto the point.
foreach module {gold gate} {
  select -set public -read $::env(WORK)/$module.sel
  yosys rename -hide $module/w:* @public %d
}
opt_clean gold gate

# POINTS
# Every name that both designs hold becomes a point: outputs, register outputs, the pins of the black boxes (the
# partitions, SRAMs and clock gates, matched by instance name) and the nets that kept their RTL name.
equiv_make -encfile $::env(ENCODINGS) gold gate equiv
hierarchy -top equiv
tee -q -o $::env(WORK)/points.txt equiv_status

# PROOFS
# A point that the direct proof leaves open gets the inductive one, which assumes every point for two cycles.
equiv_simple
tee -q -o $::env(WORK)/simple.txt equiv_status
equiv_induct -seq 2 -ignore-unknown-cells
tee -q -o $::env(WORK)/status.txt equiv_status
equiv_status -assert
