# LOAD
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# POINTS
set points {}
set in [open $::env(POINTS) r]
while {[gets $in line] >= 0} {
  if {[llength $line] != 3} {
    error "antenna_strict.tcl: bad point line '$line'"
  }
  lassign $line id x y
  lappend points [list $id [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $in

proc pin_lines {out id inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net_name -
      set ports -
    } else {
      set net_name [$net getName]
      set ports [join [lmap bterm [$net getBTerms] {$bterm getName}] " "]
      if {$ports eq ""} {
        set ports -
      }
    }
    puts $out [join [list pin $id [[$iterm getMTerm] getName] [$iterm getIoType] $net_name $ports] "\t"]
  }
}

# INSTANCES HOLDING A POINT
set out [open $::env(OUT) w]
puts $out [join [list block [$block getName] $dbu] "\t"]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(MASTERS) $master] >= 0} {
    lassign [$inst getOrigin] origin_x origin_y
    puts $out [join [list copy [$inst getName] $master [$inst getOrient] $origin_x $origin_y] "\t"]
    pin_lines $out [$inst getName] $inst
  }
  set box [$inst getBBox]
  set xlo [$box xMin]
  set ylo [$box yMin]
  set xhi [$box xMax]
  set yhi [$box yMax]
  foreach point $points {
    lassign $point id x y
    if {$x <= $xlo || $x >= $xhi || $y <= $ylo || $y >= $yhi} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    puts $out [join [list inst $id [$inst getName] $master [$inst getOrient] $origin_x $origin_y] "\t"]
    pin_lines $out $id $inst
  }
}
puts $out "end"
close $out
