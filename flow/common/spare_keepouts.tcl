# SPARE PIN KEEPOUTS
# A later metal-only change must reach every spare pin without moving another net's wire, so no other net may run
# over one. Routing after global route sees a Metal2 obstruction over each spare pin. A tied pin keeps a window
# around the access point that its tie net takes, which no other wire can share, since the via's Metal2 pad and
# its spacing fill it. The obstructions leave the database before the final report, so no view carries them.
proc spare_instances {block} {
  lmap inst [$block getInsts] {
    expr {[regexp {^spare_x[0-9]+_y[0-9]+_[a-z_]+$} [$inst getName]] ? $inst : [continue]}
  }
}

# Pieces of box {x0 y0 x1 y1} outside window {x0 y0 x1 y1}
proc box_outside {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$wy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $wy0]
  }
  if {$wy1 < $y1} {
    lappend pieces [list $x0 $wy1 $x1 $y1]
  }
  set low [expr {max($y0, $wy0)}]
  set high [expr {min($y1, $wy1)}]
  if {$wx0 > $x0} {
    lappend pieces [list $x0 $low $wx0 $high]
  }
  if {$wx1 < $x1} {
    lappend pieces [list $wx1 $low $x1 $high]
  }
  return $pieces
}

# Access points as the flow's global-route step finds them
proc spare_access_points {} {
  set access_args {}
  foreach {name flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend access_args $flag $::env($name)
    }
  }
  pin_access {*}$access_args
}

proc spare_keepouts_add {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer Metal2]
  set dbu [$block getDbUnitsPerMicron]
  set half_x [expr {round(0.34 * $dbu)}]
  set half_y [expr {round(0.40 * $dbu)}]
  set count 0
  set pins 0
  foreach inst [spare_instances $block] {
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set window {0 0 0 0}
      if {[$iterm getNet] ne "NULL"} {
        set points [$iterm getPrefAccessPoints]
        if {![llength $points]} {
          utl::error FLW 985 "spare pin [$inst getName]/[[$iterm getMTerm] getName] has no access point"
        }
        lassign [[lindex $points 0] getPoint] x y
        set x [expr {$origin_x + $x}]
        set y [expr {$origin_y + $y}]
        set window [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        if {[$pin_layer getName] ne "Metal1"} {
          continue
        }
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach piece [box_outside $shape $window] {
          lassign $piece x0 y0 x1 y1
          if {$x1 > $x0 && $y1 > $y0} {
            odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
            incr count
          }
        }
      }
      incr pins
    }
  }
  utl::info FLW 986 "$count Metal2 obstructions over $pins spare pins"
}

# Metal2 obstructions inside spare cells
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes [lmap inst [spare_instances $block] {$inst getBBox}]
  set keepouts {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} {
      continue
    }
    foreach inst_box $boxes {
      if {[$box xMin] >= [$inst_box xMin] && [$box xMax] <= [$inst_box xMax] &&
          [$box yMin] >= [$inst_box yMin] && [$box yMax] <= [$inst_box yMax]} {
        lappend keepouts $obstruction
        break
      }
    }
  }
  return $keepouts
}

proc spare_keepouts_remove {} {
  set removed 0
  foreach obstruction [spare_keepouts] {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  utl::info FLW 987 "$removed spare pin obstructions removed"
}
