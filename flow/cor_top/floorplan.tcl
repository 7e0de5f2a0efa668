source [file join [file dirname [info script]] geometry.tcl]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 911 [format "%s (%s) at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Rows give way to an area instead of placement blockages, which the global placer counts
# against every fence.
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1] || [$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {max(0, ([dbu $x0] - $x) / $pitch)}]
    set east_x [expr {$x + int(ceil(double([dbu $x1] - $x) / $pitch)) * $pitch}]
    set east_sites [expr {max(0, ([$box xMax] - $east_x) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Positions and widths on the 0.48 um site grid
proc snap {microns} {
  return [expr {round($microns / 0.48) * 0.48}]
}

proc snap_down {microns} {
  return [expr {floor($microns / 0.48 + 1e-6) * 0.48}]
}

proc snap_up {microns} {
  return [expr {ceil($microns / 0.48 - 1e-6) * 0.48}]
}

# Signal pin span of a placed partition, in microns along x.
proc pin_span {inst} {
  set west inf
  set east -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set west [expr {min($west, [microns [$box xMin]])}]
    set east [expr {max($east, [microns [$box xMax]])}]
  }
  return [list $west $east]
}

set block [ord::get_db_block]
set db [ord::get_db]

# GEOMETRY
set chan_master [$db findMaster cor_chan]
set fifo_master [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set code_master [$db findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
set chan_width [microns [$chan_master getWidth]]
set chan_height [microns [$chan_master getHeight]]
set geometry [design_geometry]
lassign [dict get $geometry die] - - die_width die_height
lassign [dict get $geometry core] core_west - core_east -
lassign [dict get $geometry strip] strip_bottom strip_top
lassign [dict get $geometry channel] channel_west channel_east
utl::info FLW 910 [format "die %.2f x %.2f, partitions %.2f x %.2f, strip %.2f to %.2f, channel %.2f to %.2f" \
  $die_width $die_height $chan_width $chan_height $strip_bottom $strip_top $channel_west $channel_east]

# PARTITIONS
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "cor_chan"} {
    utl::error FLW 912 "$name is not an instance of cor_chan"
  }
  place_fixed $inst {*}[dict get $geometry $name]
}
if {[llength [instances_of cor_chan]] != 4} {
  utl::error FLW 913 "expected four instances of cor_chan"
}

# CHANNELS
# Outside the strip the core holds only partitions and the channels between them, which carry
# only wires. Rows there are removed, which also keeps their rails off the channels.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $strip_bottom || [microns [$box yMax]] > $strip_top} {
    odb::dbRow_destroy $row
  }
}

# PASS-THROUGH STAGES
# The stage registers are found by their connections: stage 1 loads pt_in, stage 2 drives pt_out.
set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isCore] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    if {[string match {pt_in*} [$bterm getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend stage1 $inst
    } elseif {[string match {pt_out*} [$bterm getName]] && [[$iterm getMTerm] getName] eq "Q"} {
      lappend stage2 $inst
    }
  }
}
set bus_width [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {pt_in*}]]
if {[llength $stage1] != $bus_width || [llength $stage2] != $bus_width} {
  utl::error FLW 914 "found [llength $stage1] and [llength $stage2] stage registers for a $bus_width-bit bus"
}

# Each stage sits at mid-height of the strip, a quarter of the die in from its end.
# Its fence is sized for a third occupancy. That leaves room for the bus repeaters and hold buffers,
# and keeps the fence well below the placement density, where the global placer converges.
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
set fences {}
foreach name {pt_stage1 pt_stage2} members [list $stage1 $stage2] centre [list [expr {$die_width / 4}] [expr {3 * $die_width / 4}]] {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set side [snap [expr {sqrt($area / 0.33)}]]
  set rows [expr {round($side / 3.78)}]
  set x0 [snap [expr {$centre - $side / 2}]]
  set y0 [expr {$strip_bottom + round(($strip_middle - $side / 2 - $strip_bottom) / 3.78) * 3.78}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $side}]] [dbu [expr {$y0 + $rows * 3.78}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lappend fences [list $x0 [expr {$x0 + $side}]]
  utl::info FLW 915 [format "%s: %d registers in %.2f x %.2f at %.2f %.2f" $name [llength $members] $side $side $x0 $y0]
}
lassign $fences fence_west fence_east

# SRAMS
# Each lies against the strip edge where its neighbour partition has no pins, with its pins facing into the strip.
# None shares an x range with another or with a pass-through fence.
set gap 20.0
set code_rams [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist]
set fifo_rams [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $code_rams] != 1 || [llength $fifo_rams] != 2} {
  utl::error FLW 916 "expected one code SRAM and two FIFO SRAMs, found [llength $code_rams] and [llength $fifo_rams]"
}
lassign $fifo_rams fifo_west fifo_east
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]
set code_width [microns [$code_master getWidth]]

set x [snap_down [expr {[lindex $fence_west 0] - $gap - $fifo_width}]]
place_fixed $fifo_west $x [expr {$strip_top - $fifo_height}] R0
if {$x < $core_west || $x + $fifo_width > [lindex [pin_span [$block findInst u_chan2]] 0] - $gap} {
  utl::error FLW 917 "west FIFO SRAM does not fit between the core edge and the first fence"
}

set x [snap_down [expr {[lindex [pin_span [$block findInst u_chan0]] 0] - $gap - $code_width}]]
place_fixed [lindex $code_rams 0] $x $strip_bottom MX
if {$x < [lindex $fence_west 1] + $gap} {
  utl::error FLW 918 "code SRAM does not fit between the first fence and the pins of u_chan0"
}

set x [snap_up [expr {[lindex $fence_east 1] + $gap}]]
place_fixed $fifo_east $x [expr {$strip_top - $fifo_height}] R0
if {$x + $fifo_width > $core_east || $x < [lindex [pin_span [$block findInst u_chan3]] 1] + $gap} {
  utl::error FLW 919 "east FIFO SRAM does not fit between the second fence and the core edge"
}

# Standard cells keep 10 um from every SRAM, so that its pins stay reachable.
foreach inst [concat $code_rams $fifo_rams] {
  set box [$inst getBBox]
  clear_rows [expr {[microns [$box xMin]] - 10}] [expr {[microns [$box yMin]] - 10}] \
    [expr {[microns [$box xMax]] + 10}] [expr {[microns [$box yMax]] + 10}]
}
