# ANTENNA DIODES AT THE PARTITIONS' OUTPUTS
# Each top gate that a partition output drives gets a diode beside it. The partition protects its own inputs with a
# diode beside each first gate, and its abstract gives every pin its gate, diffusion and metal areas
# (scripts/views/chan_antennas.py), so the top's antenna check and repair judge the nets that cross its edge.
source [file join [file dirname [file normalize [info script]]] .. common pre_global_route.tcl]

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
if {$diode_master eq "NULL"} {
  utl::error FLW 920 "no master for $::env(ANTENNA_CELL)"
}
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}

set ::boundary_diodes 0
proc place_diode {block master pin net x y} {
  set inst [odb::dbInst_create $block $master "boundary_antenna_$::boundary_diodes"]
  incr ::boundary_diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "cor_chan"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne [$diode_master getName]} {
          lassign [$load getAvgXY] found x y
          place_diode $block $diode_master $diode_pin $net $x $y
        }
      }
    }
  }
}
utl::info FLW 921 "$::boundary_diodes antenna diodes beside top gates that the partitions drive"
global_connect
detailed_placement
check_placement -verbose

# SPARE PIN KEEPOUTS
source [file join [file dirname [file normalize [info script]]] .. common spare_keepouts.tcl]
spare_access_points
spare_keepouts_add
