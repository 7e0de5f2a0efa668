set limit_pct 8.0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# A level's routed database by default. NETLIST, with TOP and any extra LEFS, takes a netlist instead, sized by
# the kit's LEF.
set level [setting LEVEL cor_chan]
set odb [setting ODB build/$level/results/ihp-sg13g2/$level/base/6_final.odb]
set netlist [setting NETLIST ""]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

if {$netlist ne ""} {
  if {![file readable $netlist]} {
    puts "FAIL: $netlist is missing"
    exit 1
  }
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
  foreach lef [setting LEFS ""] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design [setting TOP $level]
  set source $netlist
} else {
  if {![file readable $odb]} {
    puts "FAIL: $odb is missing"
    exit 1
  }
  read_db $odb
  set source $odb
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $source holds no design"
  exit 1
}

# CELLS
# Fill, decap and taps are not logic, and a macro or a hardened partition counts at its own level.
# Hold repair, in the flow and in the timing ECO, names its buffers hold<number>, and the ECO's buffers in front of
# SRAM inputs are sram_hold_<number>.
set dbu [expr {double([$block getDefUnits])}]
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set hold_kinds [dict create repair 0 sram 0]
set unsized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {$area <= 0.0} {
    lappend unsized [$master getName]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {(^|/)(hold\d+|sram_hold_\d+)$} [$inst getName] - - name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
    dict incr hold_kinds [expr {[string match sram_* $name] ? "sram" : "repair"}]
  }
}

# REPORT
set failed 0
if {[llength $unsized]} {
  puts "FAIL: no area for [lsort -unique $unsized]"
  set failed 1
}
if {$cell_count == 0} {
  puts "FAIL: $source holds no standard cells"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers (%d hold repair, %d SRAM input hold), %.1f um2 of %.1f um2 in %d cells, %.2f%% (limit %.1f%%)" \
  [$block getName] $hold_count [dict get $hold_kinds repair] [dict get $hold_kinds sram] $hold_area $cell_area \
  $cell_count $share $limit_pct]
dict for {name count} $hold_masters {
  puts [format "  %-16s %d" $name $count]
}
if {$share >= $limit_pct} {
  puts "FAIL: hold buffers take [format %.2f $share]% of the cell area"
  set failed 1
}
exit $failed
