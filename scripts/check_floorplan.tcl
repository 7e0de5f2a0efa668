# TARGETS
# Utilization is placed standard-cell area, fill and decap aside, over the core area less its macros.
# A partition lands at 52% once its clock tree, scan and repair have added their 15 to 20%. By the end
# of placement, port buffers and the first repair have added 7 to 10% of that, so 5 to 13% remains.
set util_target 52.0
set util_tolerance 3.0
set growth_min 1.05
set growth_max 1.13
set growth_typical 1.10
# A 100 um bin holds a few hundred cells, so it can read well above the average by chance. 65% still
# fails a crowded region such as the 68% that the design review found beside a 52% average.
set bin_size 100.0
set bin_limit 65.0
set bin_min_free 0.25
set top_layer TopMetal1
set supply_layer TopMetal2
set channel_max 50.0
set strip_clear 160.0

# INPUTS
foreach name {CONFIG DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: set CONFIG to the flow's config.mk and DESIGN to a placed .odb or .def"
    exit 1
  }
}
set design_file $::env(DESIGN)
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
} elseif {[regexp {^([3-6])_} [file tail $design_file] -> step]} {
  set stage [expr {$step == 3 ? "placed" : "final"}]
} else {
  puts "FAIL: set STAGE to placed (before the clock tree) or final for $design_file"
  exit 1
}
if {$stage ni {placed final}} {
  puts "FAIL: STAGE must be placed or final, not $stage"
  exit 1
}

# FLOW SETTINGS
set names {MAX_ROUTING_LAYER TECH_LEF SC_LEF ADDITIONAL_LEFS SCAN_CHAINS}
if {[catch {exec make --no-print-directory -s -C $::env(FLOW_HOME) \
      DESIGN_CONFIG=[file join [pwd] $::env(CONFIG)] {*}[lmap name $names {string cat print- $name}]} text]} {
  puts "FAIL: the flow's settings cannot be read from $::env(CONFIG): $text"
  exit 1
}
set settings [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if {![dict exists $settings $name]} {
    puts "FAIL: the flow's settings give no $name"
    exit 1
  }
}

# DESIGN
if {[file extension $design_file] eq ".def"} {
  foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
switch $design {
  cor_top {set level top}
  cor_chan {set level partition}
  default {
    puts "FAIL: $design is neither cor_top nor cor_chan"
    exit 1
  }
}
puts "floorplan check of $design ($level, $stage) in $design_file"

set failures 0
proc result {check ok message} {
  puts [format "%-12s %s  %s" $check [expr {$ok ? "pass" : "FAIL"}] $message]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-4}]
}

proc master_type {inst} {
  return [[$inst getMaster] getType]
}

proc macros {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
}

# Standard cells that count towards utilization: fill and decap (CORE SPACER) and taps aside.
proc counted_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [master_type $inst]
    if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
      lappend cells $inst
    }
  }
  return $cells
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Buffers and inverters between two points of one net are looked through.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net, looking through repeaters and leaving out antenna diodes: a list of {kind object} with kind
# iterm or bterm.
proc loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[master_type $inst] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[is_repeater $inst]} {
        lappend pending [[output_iterm $inst] getNet]
      } else {
        lappend found [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list bterm $bterm]
      }
    }
  }
  return $found
}

# Driver of a net, looking back through repeaters and clock gates: {kind object}.
proc source_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return {none NULL}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list bterm $bterm]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {none NULL}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $inst]} {
      set net [[input_iterm $inst] getNet]
    } elseif {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list iterm $driver]
    }
  }
  return {none NULL}
}

proc clock_port {flop} {
  lassign [source_of [[$flop findITerm CLK] getNet]] kind object
  return [expr {$kind eq "bterm" ? [$object getName] : "none"}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[is_flop $inst] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Pin boxes of the signal ports whose names match any pattern, in microns.
proc port_boxes {patterns} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend boxes [list [$bterm getName] [box_um $box]]
          }
        }
        break
      }
    }
  }
  return $boxes
}

# Signal pin span of a placed macro, in microns.
proc pin_span {inst} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set centre_x [expr {($die_x0 + $die_x1) / 2}]

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the limit $top_layer"
if {[file extension $design_file] ne ".def"} {
  set max_level [$block getMaxRoutingLayer]
  result layers [expr {$max_level > 0 && $max_level <= $top_level}] "the database routes signals up to level $max_level"
}

set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
result layers [expr {![llength $high]}] "[llength $high] signal nets or ports above $top_layer [lrange $high 0 4]"

set supply_top [expr {$level eq "top" ? [[$tech findLayer $supply_layer] getRoutingLevel] : $top_level}]
set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_top} {
        incr high_supply
      }
    }
  }
}
result layers [expr {$high_supply == 0}] "$high_supply supply shapes above [[$tech findRoutingLayer $supply_top] getName]"

# UTILIZATION
set cells [counted_cells]
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [inst_area $inst]}]
}
set macro_area 0.0
foreach inst [macros] {
  set macro_area [expr {$macro_area + [overlap [box_um [$inst getBBox]] [list $core_x0 $core_y0 $core_x1 $core_y1]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
if {$stage eq "placed"} {
  set util_low [expr {$util_target / $growth_max - $util_tolerance}]
  set util_high [expr {$util_target / $growth_min + $util_tolerance}]
} else {
  set util_low [expr {$util_target - $util_tolerance}]
  set util_high [expr {$util_target + $util_tolerance}]
}
if {$level eq "partition"} {
  set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
  set util [expr {100.0 * $cell_area / $free}]
  result utilization [expr {$util >= $util_low && $util <= $util_high}] [format \
    "%.1f%% of the core less macros (%.0f of %.0f um2), window %.1f to %.1f%%" $util $cell_area $free $util_low $util_high]
} else {
  # The strip holds the top's rows. Its height is set by the SRAMs where the logic is small,
  # so only the upper bound applies.
  set util [expr {100.0 * $cell_area / $row_area}]
  result utilization [expr {$util <= $util_high}] [format \
    "%.1f%% of the rows (%.0f of %.0f um2), at most %.1f%%" $util $cell_area $row_area $util_high]
}

# DENSITY
# Each bin's free area is its share of the rows, and cells count where their centres lie.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin_size))}]
set bins_y [expr {int(ceil(($core_y1 - $core_y0) / $bin_size))}]
set free_bins [dict create]
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_bin [expr {int(($y0 - $core_y0) / $bin_size)}]
  for {set column [expr {int(($x0 - $core_x0) / $bin_size)}]} {$column < $columns} {incr column} {
    set bin_x0 [expr {$core_x0 + $column * $bin_size}]
    if {$bin_x0 >= $x1} {
      break
    }
    set area [expr {(min($x1, $bin_x0 + $bin_size) - max($x0, $bin_x0)) * ($y1 - $y0)}]
    set key "$column $row_bin"
    dict set free_bins $key [expr {[dict exists $free_bins $key] ? [dict get $free_bins $key] + $area : $area}]
  }
}
set used_bins [dict create]
foreach inst $cells {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set key "[expr {int((($x0 + $x1) / 2 - $core_x0) / $bin_size)}] [expr {int((($y0 + $y1) / 2 - $core_y0) / $bin_size)}]"
  set area [inst_area $inst]
  dict set used_bins $key [expr {[dict exists $used_bins $key] ? [dict get $used_bins $key] + $area : $area}]
}
set densest 0.0
set densest_at {}
set counted 0
dict for {key free} $free_bins {
  if {$free < $bin_min_free * $bin_size * $bin_size} {
    continue
  }
  incr counted
  set used [expr {[dict exists $used_bins $key] ? [dict get $used_bins $key] : 0.0}]
  set density [expr {100.0 * $used / $free}]
  if {$density > $densest} {
    set densest $density
    lassign $key column row_bin
    set densest_at [format "%.0f %.0f" [expr {$core_x0 + $column * $bin_size}] [expr {$core_y0 + $row_bin * $bin_size}]]
  }
}
set limit [expr {$stage eq "placed" ? $bin_limit / $growth_typical : $bin_limit}]
if {[info exists ::env(BIN_MAP)] && $::env(BIN_MAP) ne ""} {
  dict for {key free} $free_bins {
    set used [expr {[dict exists $used_bins $key] ? [dict get $used_bins $key] : 0.0}]
    lassign $key column row_bin
    if {100.0 * $used / $free >= $::env(BIN_MAP)} {
      puts [format "bin %4.0f %4.0f  %5.1f%% of %5.0f um2 free" [expr {$core_x0 + $column * $bin_size}] \
        [expr {$core_y0 + $row_bin * $bin_size}] [expr {100.0 * $used / $free}] $free]
    }
  }
}
result density [expr {$counted > 0 && $densest <= $limit}] [format \
  "densest of %d bins of %.0f um is %.1f%% at %s, limit %.1f%%" $counted $bin_size $densest $densest_at $limit]

# MACROS, KEEP-OUTS AND PINS
if {$level eq "partition"} {
  result outline [expr {[on_grid $die_width 9.12] && [on_grid $die_height 3.78]}] \
    [format "%.2f x %.2f um on the 9.12 x 3.78 um grid" $die_width $die_height]

  # Bank 0 lies in the south-west corner with its pins up, bank 1 in the north-west corner with its pins down.
  set banks [dict create]
  foreach inst [macros] {
    if {[regexp {u_bank([01])} [$inst getName] -> bank]} {
      dict set banks $bank $inst
    }
  }
  result macros [expr {[dict size $banks] == 2 && [llength [macros]] == 2}] "[llength [macros]] macros, banks [dict keys $banks]"
  foreach bank {0 1} orient {MX R0} {
    if {![dict exists $banks $bank]} {
      continue
    }
    set inst [dict get $banks $bank]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set corner [expr {$bank == 0 ? $y0 - $core_y0 : $core_y1 - $y1}]
    result macros [expr {[$inst getOrient] eq $orient && $x0 - $core_x0 <= 20.0 && $corner <= 20.0}] [format \
      "%s %s at %.2f %.2f, %.2f um from the west and %.2f um from its corner's edge" \
      [$inst getName] [$inst getOrient] $x0 $y0 [expr {$x0 - $core_x0}] $corner]
  }

  set overlapping 0
  set banks_placed [macros]
  foreach inst $cells {
    foreach macro $banks_placed {
      if {[overlap [box_um [$inst getBBox]] [box_um [$macro getBBox]]] > 0} {
        incr overlapping
      }
    }
  }
  result keep-outs [expr {$overlapping == 0}] "$overlapping standard cells over an SRAM"

  # Every signal port lies on the north edge, in its eastern part.
  set misplaced {}
  set boxes [port_boxes *]
  foreach item $boxes {
    lassign $item name box
    lassign $box x0 y0 x1 y1
    if {![near $y1 $die_y1] || $x0 < $die_x1 - 400.0} {
      lappend misplaced $name
    }
  }
  result pins [expr {[llength $boxes] > 0 && ![llength $misplaced]}] \
    "[llength $misplaced] of [llength $boxes] pins off the eastern 400 um of the north edge [lrange $misplaced 0 4]"
} else {
  result outline [near [expr {$die_width / $die_height}] 2.0 0.01] [format "die %.2f x %.2f um" $die_width $die_height]

  # Partitions: 2 x 2 around the strip, each pin edge facing it and the pins beside the centre line.
  set quadrants {u_chan0 {R0 west south} u_chan1 {MY east south} u_chan2 {MX west north} u_chan3 {R180 east north}}
  set boxes [dict create]
  dict for {name place} $quadrants {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "cor_chan"} {
      result macros 0 "$name is not a placed cor_chan"
      continue
    }
    lassign $place orient side half
    set box [box_um [$inst getBBox]]
    dict set boxes $name $box
    lassign $box x0 y0 x1 y1
    set ok [expr {[$inst getOrient] eq $orient && [on_grid $x0 0.48] && [on_grid [expr {$y0 - $core_y0}] 3.78]}]
    set ok [expr {$ok && (($side eq "west") == ($x1 <= $centre_x)) && (($half eq "south") == ($y1 <= ($die_y0 + $die_y1) / 2))}]
    lassign [pin_span $inst] px0 py0 px1 py1
    set facing [expr {$half eq "south" ? [near $py1 $y1 1.0] : [near $py0 $y0 1.0]}]
    set inner [expr {$side eq "west" ? $centre_x - $px0 : $px1 - $centre_x}]
    result macros [expr {$ok && $facing && $inner <= 400.0}] [format \
      "%s %s at %.2f %.2f, pins on its %s edge within %.0f um of the centre line" \
      $name [$inst getOrient] $x0 $y0 [expr {$facing ? "inner" : "outer"}] $inner]
  }
  if {[dict size $boxes] != 4} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  lassign [dict get $boxes u_chan0] - - west_edge strip_bottom
  lassign [dict get $boxes u_chan1] east_edge - - -
  lassign [dict get $boxes u_chan2] - strip_top - -
  set channel [expr {$east_edge - $west_edge}]
  result outline [expr {$channel > 0 && $channel <= $channel_max}] [format "channels %.2f um wide" $channel]
  result outline [expr {$strip_top > $strip_bottom}] [format "strip from %.2f to %.2f um" $strip_bottom $strip_top]

  # SRAMs: against the strip edges beside no partition pins, facing the strip, no two sharing an x range.
  set srams [lmap inst [macros] {expr {[[$inst getMaster] getName] eq "cor_chan" ? [continue] : $inst}}]
  set counts [dict create]
  foreach inst $srams {
    dict incr counts [[$inst getMaster] getName]
  }
  result macros [expr {[dict size $counts] == 2 && [dict get $counts RM_IHPSG13_1P_256x16_c2_bm_bist] == 1 && \
    [dict get $counts RM_IHPSG13_1P_256x48_c2_bm_bist] == 2}] "top SRAMs: $counts"
  set fifo_halves {}
  foreach inst $srams {
    set code [expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set west [expr {$x1 <= $centre_x}]
    if {$code} {
      set edge_ok [expr {[near $y0 $strip_bottom 0.5] && [$inst getOrient] eq "MX" && $west}]
      set neighbour [expr {$west ? "u_chan0" : "u_chan1"}]
    } else {
      set edge_ok [expr {[near $y1 $strip_top 0.5] && [$inst getOrient] eq "R0"}]
      lappend fifo_halves $west
      set neighbour [expr {$west ? "u_chan2" : "u_chan3"}]
    }
    lassign [pin_span [$block findInst $neighbour]] px0 - px1 -
    set clear [expr {$strip_top - $strip_bottom - ($y1 - $y0)}]
    set shared {}
    foreach other $srams {
      lassign [box_um [$other getBBox]] ox0 - ox1 -
      if {$other ne $inst && $ox0 < $x1 && $x0 < $ox1} {
        lappend shared [$other getName]
      }
    }
    result macros [expr {$edge_ok && ($x1 <= $px0 || $x0 >= $px1) && $clear >= $strip_clear && ![llength $shared]}] [format \
      "%s %s at %.2f %.2f, %.0f um of the strip clear, x shared with {%s}" \
      [$inst getName] [$inst getOrient] $x0 $y0 $clear [join $shared]]
  }
  result macros [expr {[lsort $fifo_halves] eq {0 1}}] "one FIFO SRAM in each half"

  # Both channels, and the margins beside the partitions, hold no standard cells.
  set keepouts [list \
    [list $west_edge $core_y0 $east_edge $strip_bottom] [list $west_edge $strip_top $east_edge $core_y1]]
  set inside 0
  set outside 0
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlap $box $keepout] > 0} {
        incr inside
      }
    }
    lassign $box - y0 - y1
    if {$y0 < $strip_bottom - 0.01 || $y1 > $strip_top + 0.01} {
      incr outside
    }
  }
  result keep-outs [expr {$inside == 0}] "$inside standard cells in the channels"
  result keep-outs [expr {$outside == 0}] "$outside standard cells outside the strip"

  # Port groups on their edges.
  foreach {group patterns edge low high} [list \
      samples {smp_*} bottom $west_edge $east_edge \
      north {pkt_* res_* clk_core rst_core_n} top $west_edge $east_edge \
      pass-in {pt_in* clk_pt rst_pt_n} left $strip_bottom $strip_top \
      scan {scan_*} left $strip_bottom $strip_top \
      pass-out {pt_out*} right $strip_bottom $strip_top] {
    set boxes [port_boxes $patterns]
    set misplaced {}
    foreach item $boxes {
      lassign $item name box
      lassign $box x0 y0 x1 y1
      switch $edge {
        bottom {set ok [expr {[near $y0 $die_y0] && $x0 >= $low && $x1 <= $high}]}
        top {set ok [expr {[near $y1 $die_y1] && $x0 >= $low && $x1 <= $high}]}
        left {set ok [expr {[near $x0 $die_x0] && $y0 >= $low && $y1 <= $high}]}
        right {set ok [expr {[near $x1 $die_x1] && $y0 >= $low && $y1 <= $high}]}
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
    result pins [expr {[llength $boxes] > 0 && ![llength $misplaced]}] [format \
      "%s: %d of %d pins off the %s edge between %.2f and %.2f %s" \
      $group [llength $misplaced] [llength $boxes] $edge $low $high [lrange $misplaced 0 4]]
  }

  # Pass-through stages: stage 1 loads pt_in, stage 2 drives pt_out. Each sits near its end of the die, in logic
  # area clear of the SRAMs' x ranges (Dipladenia-COR architecture, Floorplan): stage 1 west of every SRAM, stage 2
  # east of every SRAM, at the strip's mid-height.
  set stages {{} {}}
  foreach bterm [$block getBTerms] {
    if {[string match pt_in* [$bterm getName]]} {
      foreach item [loads [$bterm getNet]] {
        lassign $item kind object
        if {$kind eq "iterm" && [[$object getMTerm] getName] eq "D" && [is_flop [$object getInst]]} {
          lset stages 0 end+1 [$object getInst]
        }
      }
    } elseif {[string match pt_out* [$bterm getName]]} {
      lassign [source_of [$bterm getNet]] kind object
      if {$kind eq "iterm" && [is_flop [$object getInst]]} {
        lset stages 1 end+1 [$object getInst]
      }
    }
  }
  set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
  set sram_west $die_width
  set sram_east 0.0
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne "cor_chan"} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set sram_west [expr {min($sram_west, $x0)}]
      set sram_east [expr {max($sram_east, $x1)}]
    }
  }
  foreach number {1 2} members $stages {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    }
    set count [llength $members]
    if {$count == 0} {
      result pass-through 0 "no stage $number registers found"
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set outside [expr {$number == 1 ? $x < $sram_west : $x > $sram_east}]
    set side [expr {$number == 1 ? [format "west of %.0f" $sram_west] : [format "east of %.0f" $sram_east]}]
    result pass-through [expr {$outside && abs($y - $strip_middle) <= 0.25 * ($strip_top - $strip_bottom)}] \
      [format "stage %d: %d registers centred at %.0f %.0f, aim %s (every SRAM's x range), y %.0f" \
        $number $count $x $y $side $strip_middle]
  }
}

# SCAN
# At the top, each partition chain passes from its scan port to the partition and back without a flop.
if {$level eq "top"} {
  set crossing {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] || $bit >= 16} {
      continue
    }
    if {$direction eq "in"} {
      set ends [loads [$bterm getNet]]
    } else {
      set ends [list [source_of [$bterm getNet]]]
    }
    lassign [lindex $ends 0] kind object
    if {[llength $ends] != 1 || $kind ne "iterm" || [[[$object getInst] getMaster] getName] ne "cor_chan"} {
      lappend crossing $name
    }
  }
  result scan [expr {![llength $crossing]}] "[llength $crossing] partition chain ports not joined straight to a partition [lrange $crossing 0 4]"
}

set flops [lmap inst [$block getInsts] {expr {[is_flop $inst] ? $inst : [continue]}}]
set scan_flops [lmap inst $flops {expr {[is_scan_flop $inst] ? $inst : [continue]}}]

# Spare flops (flow/common/spare_cells.tcl) stay off the chains. A flop named as a spare counts as one only with
# its clock on a tie cell and its output open, and otherwise fails here and stays among the chain flops.
set spares {}
set woken {}
foreach inst $scan_flops {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [source_of [[$inst findITerm CLK] getNet]] kind object
  set tied [expr {$kind eq "iterm" && [string match sg13g2_tie* [[[$object getInst] getMaster] getName]]}]
  if {$tied && ![llength [loads [[$inst findITerm Q] getNet]]]} {
    lappend spares $inst
  } else {
    lappend woken [$inst getName]
  }
}
result spares [expr {![llength $woken]}] \
  "[llength $spares] spare flops with clocks tied and outputs open, [llength $woken] clocked or loaded [lrange $woken 0 4]"
set scan_flops [lmap inst $scan_flops {expr {$inst in $spares ? [continue] : $inst}}]
set chains [dict get $settings SCAN_CHAINS]
if {![llength $chains]} {
  result scan 1 "not stitched: [llength $scan_flops] of [llength $flops] flops are scan flops"
} else {
  set chained [dict create]
  foreach {clock scan_in scan_out} $chains {
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
      result scan 0 "chain $scan_in to $scan_out: a port is missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set problem ""
    set clocks {}
    while {$problem eq ""} {
      set next [lmap item [loads $net] {
        lassign $item kind object
        if {$kind eq "bterm" && [$object getName] eq $scan_out} {
          set item
        } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "SCD"} {
          set item
        } elseif {$kind eq "iterm" && [[[$object getInst] getMaster] isBlock] && [string match scan_in* [[$object getMTerm] getName]]} {
          set item
        } else {
          continue
        }
      }]
      if {[llength $next] != 1} {
        set problem "[llength $next] scan loads after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "bterm"} {
        break
      }
      set inst [$object getInst]
      if {[[$inst getMaster] isBlock]} {
        set problem "enters [$inst getName]"
        break
      }
      if {[dict exists $chained [$inst getName]]} {
        set problem "[$inst getName] is in two chains"
        break
      }
      dict set chained [$inst getName] 1
      dict set clocks [clock_port $inst] 1
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    result scan [expr {$problem eq "" && [dict keys $clocks] eq [list $clock]}] \
      "chain $scan_in to $scan_out: $length flops on [join [dict keys $clocks]], listed for $clock $problem"
  }
  result scan [expr {[dict size $chained] == [llength $scan_flops]}] \
    "[dict size $chained] of [llength $scan_flops] scan flops in the listed chains"
}

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
