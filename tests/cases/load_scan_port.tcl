# Hangs a new gate on the net of scan_in[0], which must pass straight to a partition, for the floorplan
# check's bad-input test. The diode behind the port's buffer stays, so the check must see the gate and not it.
read_db $::env(ODB)
set block [ord::get_db_block]
set port [$block findBTerm {scan_in[0]}]
set master [[ord::get_db] findMaster sg13g2_and2_1]
if {$port eq "NULL" || $master eq "NULL"} {
  puts "FAIL: no port scan_in\[0\] or no sg13g2_and2_1 in $::env(ODB)"
  exit 1
}
set diodes 0
foreach iterm [[$port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
set gate [odb::dbInst_create $block $master extra_scan_load]
odb::dbITerm_connect [$gate findITerm A] [$port getNet]
set neighbour [[lindex [[$port getNet] getITerms] 0] getInst]
$gate setLocation {*}[$neighbour getLocation]
$gate setPlacementStatus PLACED
puts "scan_in\[0\]: [expr {$diodes}] antenna diodes, one gate added"
write_db $::env(OUT)
