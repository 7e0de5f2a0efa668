read_db $::env(ODB)
set inst [[ord::get_db_block] findInst $::env(INST)]
if {$inst eq "NULL"} {
  puts "FAIL: no instance $::env(INST) in $::env(ODB)"
  exit 1
}
$inst setPlacementStatus PLACED
$inst setOrient $::env(ORIENT)
write_db $::env(OUT)
