yosys -import
# proc, rename and cd name Tcl commands too, so they go through the yosys command.

# GOLD
foreach library $::env(BLACKBOX_LIBS) {
  read_liberty -lib $library
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top cor_top {*}$::env(RTL_FILES)
hierarchy -check -top cor_top
yosys proc
flatten -separator /
yosys rename cor_top gold
design -stash gold

# GATE
# The clock gates have no function in the Liberty file, so they stay black boxes from the first read.
foreach library $::env(BLACKBOX_LIBS) {
  read_liberty -lib $library
}
read_liberty -ignore_miss_func $::env(CELL_LIB)
read_verilog $::env(NETLIST)
hierarchy -check -top cor_top
flatten -separator /
yosys rename cor_top gate
design -copy-from gold -as gold gold

# FUNCTIONAL MODE
# Scan shift is off (scan_en) and the reset synchronizers are not bypassed (scan_mode), as the sign-off
# configuration's [[inserted]] table holds them.
# scan_out[18:16] end the chains that the flow stitched through the top's own flops, where the RTL ties them to 0,
# so only the partitions' chains are compared.
foreach module {gold gate} {
  yosys cd $module
  foreach port {scan_en scan_mode} {
    delete -port $port
    connect -nounset -set $port 1'b0
  }
  add -output scan_out_partitions 16
  connect -nounset -set scan_out_partitions {scan_out[15:0]}
  delete -port scan_out
  yosys rename -hide scan_out
  yosys cd
}

opt gold gate

# Registers whose codes the flow changed (encodings.txt) keep their whole width, since equiv_make compares them
# through the encoding.
set whole {}
foreach name $::env(ENCODED) {
  lappend whole "gold/w:$name" %d
}
splitnets gold/w:* {*}$whole

# REGISTER SWEEP
# The flow's synthesis dropped flops that are constant or copies of others. A copy of the gold design, synthesised
# down to gates, shows which, and each of them is compared with its copy or its constant.
copy gold sweep
techmap sweep
opt sweep
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX sweep
opt sweep
write_json $::env(WORK)/registers.json
delete sweep

# Asynchronous resets and enables become logic around plain flops, which the SAT proofs model. The RTL's flops are
# split into single-bit cells first, so that both designs get the same model of a reset.
simplemap {gold/t:$*dff*}
async2sync gold gate
dffunmap gold gate
opt -nodffe -nosdff gold gate
write_rtlil $::env(WORK)/prepared.il
