# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# FEED POINTS
# Both ends of every TopMetal2 strap, 2 um in from the die edge, for the static drop analysis.
set block [ord::get_db_block]
set die [$block getDieArea]
set lines {}
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
      }
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {[ord::dbu_to_microns [$die xMin]] + 2}] $y]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {[ord::dbu_to_microns [$die xMax]] - 2}] $y]
    }
  }
  if {![llength $points]} {
    utl::error FLW 931 "no TopMetal2 strap of $net spans the die"
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 932 "$net: [llength $points] feed points"
}
set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out "# Written by flow/cor_top/power_sources.tcl from the top's grid"
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out
