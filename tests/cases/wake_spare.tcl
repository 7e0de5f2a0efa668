read_db $::env(ODB)
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {expr {[string match spare_*_flop [$inst getName]] ? $inst : [continue]}}]
if {![llength $flops]} {
  puts "FAIL: no spare flop in $::env(ODB)"
  exit 1
}
set clock [$block findBTerm clk_core]
set pin [[lindex $flops 0] findITerm CLK]
$pin disconnect
$pin connect [$clock getNet]
write_db $::env(OUT)
