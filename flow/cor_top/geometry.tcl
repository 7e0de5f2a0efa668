# Lengths are kept in integer nanometres so that every sum stays on the grid.

proc floorplan_geometry {chan_width chan_height srams cell_area} {
  set site 480
  set row 3780
  set chan_w [expr {round($chan_width * 1000)}]
  set chan_h [expr {round($chan_height * 1000)}]

  # CHANNELS AND MARGINS
  # 104 Metal2 tracks, the widest channel on the site grid within the 50 um limit
  set channel 49920
  # The supply ring takes 11 um at the top and bottom and 16 um at the sides.
  set ring_y [expr {3 * $row}]
  set ring_x [expr {42 * $site}]

  # STRIP
  # An SRAM against either edge of the strip must leave 160 um of it clear.
  set sram_height 0.0
  set sram_area 0.0
  foreach sram $srams {
    lassign $sram width height
    set sram_height [expr {max($sram_height, $height)}]
    set sram_area [expr {$sram_area + ($width + 20) * ($height + 10)}]
  }
  set strip_rows [expr {int(ceil(($sram_height * 1000 + 160000.0) / $row))}]

  # DIE
  # The die is 2:1. The strip grows until the top's logic, with 26% added for buffering, the clock tree
  # and repair, fills 52% of the rows beside the SRAMs and their halos, and until the partitions leave
  # the ring its margin. The 26% is this flow's measure: 18% to placement on the area map with the fitted
  # parasitics, and the first pass's 6% from placement to routing.
  while 1 {
    set strip [expr {$strip_rows * $row}]
    set die_h [expr {2 * $chan_h + $strip + 2 * $ring_y}]
    set margin_x [expr {round(($die_h - $chan_w - $channel / 2.0) / $site) * $site}]
    set die_w [expr {2 * $chan_w + $channel + 2 * $margin_x}]
    set free [expr {($die_w - 2 * $ring_x) / 1000.0 * $strip / 1000.0 - $sram_area}]
    if {$margin_x >= $ring_x && 0.52 * $free >= 1.26 * $cell_area} {
      break
    }
    incr strip_rows
  }

  # PARTITIONS
  set west $margin_x
  set east [expr {$margin_x + $chan_w + $channel}]
  set south $ring_y
  set north [expr {$ring_y + $chan_h + $strip}]

  set nm {value {expr {$value / 1000.0}}}
  dict create \
    die [lmap v [list 0 0 $die_w $die_h] {apply $nm $v}] \
    core [lmap v [list $ring_x $ring_y [expr {$die_w - $ring_x}] [expr {$die_h - $ring_y}]] {apply $nm $v}] \
    strip [lmap v [list [expr {$south + $chan_h}] $north] {apply $nm $v}] \
    channel [lmap v [list [expr {$west + $chan_w}] $east] {apply $nm $v}] \
    centre [apply $nm [expr {$die_w / 2}]] \
    u_chan0 [list [apply $nm $west] [apply $nm $south] R0] \
    u_chan1 [list [apply $nm $east] [apply $nm $south] MY] \
    u_chan2 [list [apply $nm $west] [apply $nm $north] MX] \
    u_chan3 [list [apply $nm $east] [apply $nm $north] R180]
}

proc lef_macro_size {lef_file} {
  set in [open $lef_file]
  set text [read $in]
  close $in
  if {![regexp {MACRO\s+\S+\s.*?SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height]} {
    error "no macro size in $lef_file"
  }
  list $width $height
}

# Geometry of the loaded design, from the partition's master and the top's own macros.
proc design_geometry {} {
  set chan [[ord::get_db] findMaster cor_chan]
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "cor_chan"} {
      lappend srams [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    }
  }
  floorplan_geometry [ord::dbu_to_microns [$chan getWidth]] [ord::dbu_to_microns [$chan getHeight]] \
    $srams $::env(TOP_CELL_AREA)
}

# COMMAND LINE
# tclsh geometry.tcl die|core CELL_AREA PARTITION_LEF SRAM_LEF... prints an area for the flow's settings.
# Each SRAM instance of the top is named by its LEF once.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  set srams [lmap lef [lrange $::argv 3 end] {lef_macro_size $lef}]
  lassign [lef_macro_size [lindex $::argv 2]] width height
  puts [dict get [floorplan_geometry $width $height $srams [lindex $::argv 1]] [lindex $::argv 0]]
}
