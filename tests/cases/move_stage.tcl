# Moves every register that loads a pt_in port to the die's centre, for the floorplan check's bad-input test.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set moved 0
# Registers behind each pt_in port, looking through its input buffers.
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet]]
        }
      }
    }
  }
  return $found
}
foreach bterm [$block getBTerms] {
  if {![string match pt_in* [$bterm getName]]} {
    continue
  }
  foreach inst [registers_behind [$bterm getNet]] {
    $inst setLocation $x [lindex [$inst getLocation] 1]
    incr moved
  }
}
if {$moved == 0} {
  puts "FAIL: no register loads a pt_in port in $::env(ODB)"
  exit 1
}
puts "moved $moved registers to x [ord::dbu_to_microns $x]"
write_db $::env(OUT)
