# INPUT DIODES
# Each gate on an input port's net gets a diode beside it, so that it is protected whatever metal the top brings to
# the pin. The top sees these gates and diodes only as areas on the abstract's pins (scripts/views/chan_antennas.py),
# and a diode that the top's placement puts beside the pin lands up to 300 um away among its dense cells.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]

global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set diodes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getName] eq [$diode_master getName]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master input_antenna_[llength $diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
    lappend diodes [list $diode $x $y]
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental

set farthest 0.0
foreach entry $diodes {
  lassign $entry diode x y
  lassign [$diode getLocation] diode_x diode_y
  set farthest [expr {max($farthest, (abs($diode_x - $x) + abs($diode_y - $y)) / double([$block getDbUnitsPerMicron]))}]
}
utl::info FLW 950 [format "%d input diodes placed, the farthest %.1f um from its gate" [llength $diodes] $farthest]

source [file join [file dirname [file normalize [info script]]] .. common post_global_route.tcl]
