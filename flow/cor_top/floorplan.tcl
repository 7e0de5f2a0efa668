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

# SRAMS
# Each lies against a strip edge beside no partition pins, with its pins facing into the strip, and no two share an
# x range. The code SRAM sits just west of u_chan0's pins, as near the centre as that rule allows. The FIFO banks
# are placed once the area map knows their neighbours.
set gap 20.0
set halo 10.0
set code_rams [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist]
set fifo_rams [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $code_rams] != 1 || [llength $fifo_rams] != 2} {
  utl::error FLW 916 "expected one code SRAM and two FIFO SRAMs, found [llength $code_rams] and [llength $fifo_rams]"
}
set code_ram [lindex $code_rams 0]
lassign $fifo_rams fifo_west fifo_east
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]
set code_width [microns [$code_master getWidth]]
set code_height [microns [$code_master getHeight]]

set code_x [snap_down [expr {[lindex [pin_span [$block findInst u_chan0]] 0] - $gap - $code_width}]]
place_fixed $code_ram $code_x $strip_bottom MX

# UNITS
# Units are the top's module instances, found from the cell names' first path component. Each is identified by
# what it connects to: the packet port, the sample port, the result port and the code SRAM.
set units [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match */* [$inst getName]]} {
    continue
  }
  dict lappend units [lindex [split [$inst getName] /] 0] $inst
}

proc unit_at_port {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match */* $name]} {
      return [lindex [split $name /] 0]
    }
  }
  utl::error FLW 933 "no unit connects to $port"
}

set decoder [unit_at_port {pkt_data[0]}]
set sequencer [unit_at_port smp_valid]
set result [unit_at_port {res_data[0]}]
set code_path [join [lrange [split [$code_ram getName] /] 0 end-1] /]
set replica [lindex [split $code_path /] 0]
utl::info FLW 934 "units: decoder $decoder, sequencer $sequencer, result buffer $result, replica $replica"

# The replica splits into its code SRAM's wrapper, the slices (sub-units repeated by index, one per velocity),
# and its own logic, which is left to the placer.
set code_cells {}
set slices_cells [dict create]
foreach inst [dict get $units $replica] {
  set name [$inst getName]
  if {[string match "$code_path/*" $name]} {
    lappend code_cells $inst
  } elseif {[regexp {^[^/]+/([^/]*\\\[\d+\\\])\.[^/]+/} $name -> slice]} {
    dict lappend slices_cells $slice $inst
  }
}
set slice_names [lsort -dictionary [dict keys $slices_cells]]
if {[llength $slice_names] != 4} {
  utl::error FLW 935 "expected four replica slices, found $slice_names"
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

# WEST FIFO BANK
# Between the west bank and the code SRAM the strip's horizontal wires change level: they pass below the bank and
# above the code SRAM, which leave only 109 um of straight strip between them (global routing of the first area
# map overflowed there, with the bank 20 um from the SRAM). The bank therefore keeps up to JOG_GAP from the code
# SRAM, as far west as the far slice and stage 1 leave room.
set unit_density $::env(UNIT_DENSITY)
set centre_density $::env(CENTRE_DENSITY)
set stage_density 0.4
set strip_height [expr {$strip_top - $strip_bottom}]

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set west_need [expr {10 + [cell_area $stage1] / $stage_density / $strip_height + 10 + \
  [cell_area [dict get $slices_cells [lindex $slice_names 1]]] / $unit_density / $strip_height + $halo + 1}]
set fifo_west_x [snap_up [expr {max($core_west + $west_need, $code_x - $::env(JOG_GAP) - $fifo_width)}]]
if {$code_x - $fifo_west_x - $fifo_width < $gap} {
  utl::error FLW 917 "the west FIFO SRAM does not fit between the far slice and the code SRAM"
}
place_fixed $fifo_west $fifo_west_x [expr {$strip_top - $fifo_height}] R0
utl::info FLW 918 [format "west FIFO SRAM %.2f um from the code SRAM" [expr {$code_x - $fifo_west_x - $fifo_width}]]

# EAST FIFO BANK
# The east bank lies as far east as the far slice and stage 2 leave room, which widens the centre range into the
# strip's east end.
set east_need [expr {10 + [cell_area $stage2] / $stage_density / $strip_height + 10 + \
  [cell_area [dict get $slices_cells [lindex $slice_names 3]]] / $unit_density / $strip_height + $halo + 1}]
set fifo_east_x [snap_down [expr {$core_east - $east_need - $fifo_width}]]
if {$fifo_east_x < [lindex [pin_span [$block findInst u_chan3]] 1] + $gap} {
  utl::error FLW 919 "the east FIFO SRAM does not fit between u_chan3's pins and the far slice"
}
place_fixed $fifo_east $fifo_east_x [expr {$strip_top - $fifo_height}] R0

# Standard cells keep 10 um from every SRAM, so that its pins stay reachable.
foreach inst [concat $code_rams $fifo_rams] {
  set box [$inst getBBox]
  clear_rows [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]
}

# AREA MAP
# Every unit gets one rectangle of the strip, sized from its cell area at CENTRE_DENSITY in the centre range and
# UNIT_DENSITY elsewhere (the global placer treats a region as its bounding box, so no unit gets two). The
# rectangles are laid out by the data flow: the decoder across the centre range between the FIFO banks, beside
# the packet ports; the replica's own logic and the glue beside the code SRAM; the sequencer at the sample mouth
# and the result buffer's own logic east of it; the SRAMs' pin registers at their pins; two replica slices on each
# side, the nearer one under its FIFO bank; and the pass-through stages at the die's ends.
set centre [dict get $geometry centre]

proc rows_for {height} {
  return [expr {ceil($height / 3.78 - 1e-6) * 3.78}]
}

proc fence {name insts x0 y0 x1 y1 density} {
  global block strip_bottom
  set x0 [snap_up $x0]
  set x1 [snap_down $x1]
  set y0 [expr {$strip_bottom + round(($y0 - $strip_bottom) / 3.78) * 3.78}]
  set y1 [expr {$strip_bottom + round(($y1 - $strip_bottom) / 3.78) * 3.78}]
  set area [cell_area $insts]
  set fill [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
  utl::info FLW 931 [format "%-14s %5d cells %7.0f um2 in %7.2f to %7.2f x %7.2f to %7.2f, fill %.2f (at most %.2f)" \
    $name [llength $insts] $area $x0 $x1 $y0 $y1 $fill $density]
  if {$x1 <= $x0 || $y1 <= $y0 || $fill > $density + 0.005} {
    utl::error FLW 930 "the area map has no room for $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [list $x0 $y0 $x1 $y1]
}

# Pin registers: the flops that an SRAM's outputs reach through at most two gates, with those gates, and the tie
# cells that hold the SRAM's unused inputs. The ties carry their unit's name, and in the unit's rectangle those of
# the west FIFO bank lay 1,000 um from its pins (3.9 ns of slew at sign-off, against 0.595 ns).
proc pin_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend found [$driver getInst]
        }
      }
    }
  }
  set front {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set gates {}
    foreach net $front {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $sram || [$load isOutputSignal]} {
          continue
        }
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
          if {[[$load getMTerm] getName] ne "CLK"} {
            lappend found $inst
          }
        } elseif {$depth < 2} {
          lappend gates $inst
        }
      }
    }
    set front {}
    lappend found {*}$gates
    foreach inst [lsort -unique $gates] {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# CENTRE RANGE
# Along both strip edges of the centre range EDGE_ROWS rows hold no unit. They are left for what placement and
# routing add at the mouths and the partitions' pins: port buffers, the buffers on the port wires in the
# channels, the input hold buffers and the diodes at the partitions' edges.
set edge_band [expr {$::env(EDGE_ROWS) * 3.78}]
set centre_west [expr {$fifo_west_x + $fifo_width + $halo}]
set centre_east [expr {$fifo_east_x - $halo}]
set centre_width [expr {$centre_east - $centre_west}]
set decoder_cells [dict get $units $decoder]
set decoder_top [expr {$strip_top - $edge_band}]
set decoder_bottom [expr {$decoder_top - [rows_for [expr {[cell_area $decoder_cells] / $centre_density / $centre_width}]]}]
fence decoder $decoder_cells $centre_west $decoder_bottom $centre_east $decoder_top $centre_density

set code_top [expr {$strip_bottom + $code_height + $halo}]
fence code_ram $code_cells $code_x $code_top [expr {$code_x + $code_width}] [expr {$code_top + 4 * 3.78}] $unit_density

# The replica's own logic and the glue (reset synchronizers, clock gates, ties) lie beside the code SRAM, where
# the placer would otherwise leave them to the gaps between the rectangles. East of them the sequencer spans the
# sample mouth, and the result buffer's own logic lies between it and the east bank's pins.
set fifo_pins {}
foreach inst $fifo_rams {
  lappend fifo_pins {*}[pin_registers $inst]
}
set result_cells [lmap inst [dict get $units $result] {expr {$inst in $fifo_pins ? [continue] : $inst}}]
set sequencer_cells [dict get $units $sequencer]
set taken [dict create]
foreach inst [concat $stage1 $stage2 $fifo_pins $result_cells $sequencer_cells] {
  dict set taken $inst 1
}
set glue_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && ![dict exists $taken $inst] && \
    ![regexp {^[^/]+/[^/]*\\\[\d+\\\]\.} [$inst getName]]} {
    lappend glue_cells $inst
  }
}
set south_bottom [expr {$strip_bottom + $edge_band}]
set south_height [expr {$decoder_bottom - $south_bottom}]
set glue_west [expr {$code_x + $code_width + $halo}]
set south_area [expr {[cell_area $glue_cells] + [cell_area $sequencer_cells] + [cell_area $result_cells]}]
set south_fill [expr {$south_area / ($centre_east - $glue_west) / $south_height}]
set sequencer_west [expr {$glue_west + [cell_area $glue_cells] / $south_fill / $south_height}]
if {$sequencer_west > $centre - 25} {
  utl::error FLW 938 "the sample mouth at [format %.0f $centre] lies outside the sequencer's range"
}
set result_west [expr {$sequencer_west + [cell_area $sequencer_cells] / $south_fill / $south_height}]
fence glue $glue_cells $glue_west $south_bottom $sequencer_west $decoder_bottom $centre_density
fence sequencer $sequencer_cells $sequencer_west $south_bottom $result_west $decoder_bottom $centre_density
fence result $result_cells $result_west $south_bottom $centre_east $decoder_bottom $centre_density

# FIFO PIN REGISTERS
# Each FIFO bank's output registers sit in a band along its pins.
set pin_bands {}
foreach inst $fifo_rams side {west east} {
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $halo}]
  set x1 [expr {[microns [$box xMax]] + $halo}]
  set pin_top [expr {[microns [$box yMin]] - $halo}]
  set pins [pin_registers $inst]
  set pin_bottom [expr {$pin_top - [rows_for [expr {[cell_area $pins] / $unit_density / ($x1 - $x0 - 2 * $halo)}]]}]
  fence ${side}_pins $pins [expr {$x0 + $halo}] $pin_bottom [expr {$x1 - $halo}] $pin_top $unit_density
  dict set pin_bands $side [list $x0 $x1 $pin_bottom]
}

# PASS-THROUGH STAGES
# At the die's ends, beyond the far slices. The 20 um between a stage and the core's edge hold the bus's port
# buffers, which the global placer puts outside every rectangle: with 10 um it carried some of them to the far
# end of the strip and back.
set width [expr {[cell_area $stage1] / $stage_density / $strip_height}]
set stage1_x0 [expr {$core_west + 20}]
set stage1_x1 [expr {$stage1_x0 + $width}]
fence pt_stage1 $stage1 $stage1_x0 $strip_bottom $stage1_x1 $strip_top $stage_density
set width [expr {[cell_area $stage2] / $stage_density / $strip_height}]
set stage2_x1 [expr {$core_east - 20}]
set stage2_x0 [expr {$stage2_x1 - $width}]
fence pt_stage2 $stage2 $stage2_x0 $strip_bottom $stage2_x1 $strip_top $stage_density

# WEST REPLICA SLICES
# The nearer slice lies under the west bank and the farther one outside it at full height.
lassign [dict get $pin_bands west] x0 x1 pin_bottom
lassign [lrange $slice_names 0 1] near far
fence [string map {\\ ""} $near] [dict get $slices_cells $near] $x0 $strip_bottom $x1 $pin_bottom $unit_density
set width [expr {[cell_area [dict get $slices_cells $far]] / $unit_density / $strip_height}]
if {$x0 - $width < $stage1_x1} {
  utl::error FLW 937 "pass-through stage 1 does not fit west of [string map {\\ ""} $far]"
}
fence [string map {\\ ""} $far] [dict get $slices_cells $far] [expr {$x0 - $width}] $strip_bottom $x0 $strip_top $unit_density

# EAST REPLICA SLICES
# The nearer slice lies under the east bank and the farther one beyond it at full height, up to stage 2.
lassign [dict get $pin_bands east] x0 x1 pin_bottom
lassign [lrange $slice_names 2 3] near far
fence [string map {\\ ""} $near] [dict get $slices_cells $near] $x0 $strip_bottom $x1 $pin_bottom $unit_density
if {$stage2_x0 - $x1 < [cell_area [dict get $slices_cells $far]] / $unit_density / $strip_height} {
  utl::error FLW 937 "pass-through stage 2 does not fit east of [string map {\\ ""} $far]"
}
fence [string map {\\ ""} $far] [dict get $slices_cells $far] $x1 $strip_bottom $stage2_x0 $strip_top $unit_density

# PORT BUFFERS
# The ports are buffered here instead of at global placement, so that each buffer joins the rectangle of the unit
# it serves. Left outside every rectangle, the global placer carried the pass-through bus's buffers as far as the
# strip's other end, which cost a round trip of wire and its repeaters on each bit.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# Scan stitching after the first global placement needs the scan ports on their own nets, so their buffers go
# again and those ports stay unbuffered.
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} {
    continue
  }
  set port_side ""
  set other_side ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set port_side $net
    } else {
      set other_side $net
    }
  }
  if {$port_side eq "" || $other_side eq "" || ![string match scan_* [[lindex [$port_side getBTerms] 0] getName]]} {
    continue
  }
  set loads [lmap iterm [$other_side getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $port_side
  }
  odb::dbNet_destroy $other_side
}

set buffers 0
set fenced 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} {
    continue
  }
  incr buffers
  set group NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne "NULL"} {
        set group [[$other getInst] getGroup]
      }
    }
  }
  if {$group ne "NULL"} {
    $group addInst $inst
    incr fenced
  }
}
utl::info FLW 940 "$buffers port buffers, $fenced of them in their units' rectangles"
