set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# MEMBERS
# A group keeps two rows, the scan flop with its tie cell and the gates with theirs, west to east.
set flop_row {
  {flop sg13g2_sdfrbpq_1}
  {flop_tie sg13g2_tielo}
}
set gate_row {
  {nand sg13g2_nand2_1}
  {nor sg13g2_nor2_1}
  {inverter sg13g2_inv_2}
  {buffer sg13g2_buf_2}
  {mux sg13g2_mux2_1}
  {tie_low sg13g2_tielo}
  {tie_high sg13g2_tiehi}
}

# Tie cell, its net's suffix and its loads. The flop is held in reset with its clock low.
set ties {
  {flop_tie flop_low {flop/CLK flop/D flop/SCD flop/SCE flop/RESET_B}}
  {tie_low low {nor/A nor/B inverter/A buffer/A mux/A0 mux/A1 mux/S}}
  {tie_high high {nand/A nand/B}}
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc row_width {members} {
  set width 0
  foreach member $members {
    set master [[ord::get_db] findMaster [lindex $member 1]]
    if {$master eq "NULL"} {
      utl::error FLW 950 "spare cell [lindex $member 1] is not in the libraries"
    }
    incr width [$master getWidth]
  }
  return $width
}

set group_width [expr {max([row_width $flop_row], [row_width $gate_row])}]
set group_area 0.0
foreach member [concat $flop_row $gate_row] {
  set master [$db findMaster [lindex $member 1]]
  set group_area [expr {$group_area + [master_area $master]}]
}

# COUNT
# 1% of the final cell area, which is SPARE_CELL_GROWTH times the area at global placement.
if {![info exists ::env(SPARE_CELL_GROWTH)]} {
  utl::error FLW 955 "SPARE_CELL_GROWTH is not set"
}
set share [expr {0.01 * $::env(SPARE_CELL_GROWTH)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set wanted [expr {max(1, round($share * $cell_area / $group_area))}]

# ROWS AND KEEP-OUTS
# Row pieces as {y x0 x1 orient}, and the boxes that a group must not touch: placed fixed cells, macros and
# placement blockages.
set pieces {}
set row_area 0.0
set rows_x0 inf
set rows_y0 inf
set rows_x1 -inf
set rows_y1 -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_orient {y x0 x1} {
  foreach piece $::spare_pieces {
    lassign $piece row_y piece_x0 piece_x1 orient
    if {$row_y == $y && $piece_x0 <= $x0 && $x1 <= $piece_x1} {
      return $orient
    }
  }
  return ""
}

proc clear {x0 y0 x1 y1} {
  foreach box $::spare_keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The legal two-row spot nearest to x y, searched outwards over 40 sites and 4 rows, or {} where there is none.
proc spot {x y} {
  set row_height $::spare_row_height
  set site_width $::spare_site_width
  set width $::spare_group_width
  set base_y [expr {$::spare_rows_y0 + int(($y - $::spare_rows_y0) / $row_height) * $row_height}]
  set base_x [expr {$::spare_rows_x0 + int(($x - $::spare_rows_x0) / $site_width) * $site_width}]
  foreach rows {0 -1 1 -2 2 -3 3 -4 4} {
    set y0 [expr {$base_y + $rows * $row_height}]
    set y1 [expr {$y0 + $row_height}]
    for {set step 0} {$step <= 40} {incr step} {
      foreach side {1 -1} {
        set x0 [expr {$base_x + $side * $step * $site_width}]
        set x1 [expr {$x0 + $width}]
        set lower [row_orient $y0 $x0 $x1]
        set upper [row_orient $y1 $x0 $x1]
        if {$lower ne "" && $upper ne "" && [clear $x0 $y0 $x1 [expr {$y1 + $row_height}]]} {
          return [list $x0 $y0 $lower $upper]
        }
      }
    }
  }
  return {}
}

# Procs read these as globals, since the flow sources this script inside a proc.
foreach name {pieces keepouts row_height site_width group_width rows_x0 rows_y0} {
  set ::spare_$name [set $name]
}

# LOGIC
# Cell and row area in tiles of 10 um, from global placement. A grid point takes a group only where the cells fill
# a quarter of the rows around it, which keeps spares off rows that hold no unit, such as the top's strip east of
# the last replica slice. Nor does a point take one where the cells already fill the rows beyond the placer's
# target density: the partition's fanout band, with groups just above and below one of its bins, pushed that bin
# from 59.0% to 60.0% at placement, over the floorplan check's 59.1%.
set tile [ord::microns_to_dbu 10]
set ::spare_tile $tile
set ::spare_cells [dict create]
set ::spare_rows [dict create]

proc add {name key value} {
  upvar #0 $name tiles
  dict set tiles $key [expr {([dict exists $tiles $key] ? [dict get $tiles $key] : 0.0) + $value}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  add ::spare_cells "[expr {([$box xMin] + [$box xMax]) / 2 / $tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]" [master_area $master]
}
foreach piece $pieces {
  lassign $piece y x0 x1
  set row [expr {($y + $row_height / 2) / $tile}]
  for {set column [expr {$x0 / $tile}]} {$column * $tile < $x1} {incr column} {
    set overlap [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
    add ::spare_rows "$column $row" [expr {[ord::dbu_to_microns $overlap] * [ord::dbu_to_microns $row_height]}]
  }
}

proc filled {x y half} {
  set cells 0.0
  set rows 0.0
  for {set column [expr {($x - $half) / $::spare_tile}]} {$column <= ($x + $half) / $::spare_tile} {incr column} {
    for {set row [expr {($y - $half) / $::spare_tile}]} {$row <= ($y + $half) / $::spare_tile} {incr row} {
      if {[dict exists $::spare_rows "$column $row"]} {
        set rows [expr {$rows + [dict get $::spare_rows "$column $row"]}]
      }
      if {[dict exists $::spare_cells "$column $row"]} {
        set cells [expr {$cells + [dict get $::spare_cells "$column $row"]}]
      }
    }
  }
  return [expr {$rows > 0 ? $cells / $rows : 0.0}]
}

# GRID
# Grid points at the centres of equal cells over the rows' extent, each moved to the nearest legal spot. The
# number of lines follows from the rows' area a group, and the number of columns is then set until the spots
# found are within one of the count wanted.
proc grid_spots {columns lines pitch} {
  set x0 $::spare_rows_x0
  set y0 $::spare_rows_y0
  set width [expr {$::spare_rows_x1 - $x0}]
  set height [expr {$::spare_rows_y1 - $y0}]
  set spots {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + int(($column + 0.5) * $width / $columns)}]
      set y [expr {$y0 + int(($line + 0.5) * $height / $lines)}]
      set fill [filled $x $y [ord::microns_to_dbu [expr {$pitch / 2}]]]
      if {$fill < 0.25 || $fill > $::env(PLACE_DENSITY)} {
        continue
      }
      set found [spot [expr {$x - $::spare_group_width / 2}] [expr {$y - $::spare_row_height}]]
      if {[llength $found]} {
        lappend spots $found
        lassign $found spot_x spot_y
        lappend ::spare_keepouts [list $spot_x $spot_y [expr {$spot_x + $::spare_group_width}] \
          [expr {$spot_y + 2 * $::spare_row_height}]]
      }
    }
  }
  set ::spare_keepouts $::spare_base_keepouts
  return $spots
}

set ::spare_base_keepouts $keepouts
set ::spare_rows_x1 $rows_x1
set ::spare_rows_y1 $rows_y1
set pitch [expr {sqrt($row_area / $wanted)}]
set lines [expr {max(1, round(($rows_y1 - $rows_y0) / [ord::microns_to_dbu $pitch]))}]
set columns [expr {max(1, round(($rows_x1 - $rows_x0) / [ord::microns_to_dbu $pitch]))}]
set spots {}
for {set round 0} {$round < 12} {incr round} {
  set found [grid_spots $columns $lines $pitch]
  if {abs([llength $found] - $wanted) < abs([llength $spots] - $wanted)} {
    set spots $found
  }
  if {abs([llength $found] - $wanted) <= 1 || ![llength $found]} {
    break
  }
  set columns [expr {max(1, round($columns * double($wanted) / [llength $found]))}]
}
if {![llength $spots]} {
  utl::error FLW 951 "no legal spot for a spare group"
}

# GROUPS
# A group is named by its lower-left corner in microns. FIRM placement makes detailed placement move the other
# cells around it.
set listing {}
foreach found $spots {
  lassign $found x0 y0 lower upper
  set group [format "spare_x%04.0f_y%04.0f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
  foreach {members y orient} [list $flop_row $y0 $lower $gate_row [expr {$y0 + $row_height}] $upper] {
    set x $x0
    foreach member $members {
      lassign $member suffix master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${group}_$suffix]
      if {$inst eq "NULL"} {
        utl::error FLW 952 "${group}_$suffix exists already"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend listing [format "%s %s %.2f %.2f" ${group}_$suffix $master_name [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y]]
      incr x [$master getWidth]
    }
  }

  # Ties
  foreach tie $ties {
    lassign $tie tie_suffix net_suffix inputs
    set tie_inst [$block findInst ${group}_$tie_suffix]
    set net [odb::dbNet_create $block ${group}_$net_suffix]
    [lindex [lmap iterm [$tie_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    foreach input $inputs {
      lassign [split $input /] suffix pin
      [[$block findInst ${group}_$suffix] findITerm $pin] connect $net
    }
  }
}

# SUPPLIES
# Global connection skips dont_touch cells, so the gates become dont_touch only once they have their supplies.
# The flop and its tie cell stay free, since a dont_touch flop stops the tree builder (ODB-0370).
global_connect
foreach line $listing {
  set inst [$block findInst [lindex $line 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 953 "[$inst getName] [[$iterm getMTerm] getName] is on no supply"
    }
  }
  if {![string match *_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# LIST
set path [file join $::env(RESULTS_DIR) spares.txt]
set stream [open $path w]
puts $stream "# instance cell x y"
puts $stream [join [lsort $listing] "\n"]
close $stream
utl::info FLW 954 [format "%d spare groups, %d cells, %.0f um2 (%.2f%% of %.0f um2 placed), listed in %s" \
  [llength $spots] [llength $listing] [expr {[llength $spots] * $group_area}] \
  [expr {100.0 * [llength $spots] * $group_area / $cell_area}] $cell_area $path]
