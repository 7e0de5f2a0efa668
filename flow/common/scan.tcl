proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "scan port $name is missing"
  }
  return [$bterm getNet]
}

proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 902 "[$inst getName] has [llength $clocks] clocks, so it fits no chain"
  }
  return [get_name [lindex $clocks 0]]
}

# Connect each domain's flops, in the given order, into that domain's chains of equal length. SCAN_CHAINS
# gives each chain's clock, scan input and scan output. The RTL ties the scan outputs low until now.
proc scan_stitch {order} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  if {![llength $flops]} {
    utl::error FLW 903 "no scan flops found"
  }

  # Enable
  set enable [port_net scan_en]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable
  }

  # Domains
  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [flop_clock $inst] $inst
  }
  set chains [dict create]
  foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
    dict lappend chains $clock [list $scan_in $scan_out]
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
      utl::error FLW 904 "no chain is listed for clock $clock"
    }
  }

  dict for {clock members} $domains {
    set ports [dict get $chains $clock]
    set members [$order $members]
    set count [llength $ports]
    set length [expr {([llength $members] + $count - 1) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [lindex $ports $chain] scan_in scan_out
      set part [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set part [end_clear $part]
      set previous [port_net $scan_in]
      foreach inst $part {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
      }

      # Output port
      set port [$block findBTerm $scan_out]
      set old_net [$port getNet]
      if {$old_net ne $previous} {
        set driver ""
        foreach iterm [$old_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        set tie [expr {$driver ne "" && [$driver findITerm SCD] eq "NULL"}]
        if {$tie && [[$driver getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
          utl::error FLW 906 "$scan_out is driven by [$driver getName], not by a tie cell or a scan flop"
        }
        $port connect $previous
        if {![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] <= 1} {
          if {$tie} {
            odb::dbInst_destroy $driver
          }
          odb::dbNet_destroy $old_net
        }
      }
      utl::info FLW 905 "chain $scan_in to $scan_out on $clock: [llength $part] flops"
    }
  }
}

# A chain that ends on a synchronizer's first stage would make the scan output a crossing, so such a flop
# moves to an earlier place in its chain.
proc end_clear {part} {
  if {![info exists ::env(SCAN_NOT_LAST)]} {
    return $part
  }
  for {set index [expr {[llength $part] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $part $index] getName]
    set barred 0
    foreach pattern $::env(SCAN_NOT_LAST) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      set last [lindex $part $index]
      return [concat [lreplace $part $index $index] [list $last]]
    }
  }
  utl::error FLW 907 "every flop of a chain matches SCAN_NOT_LAST"
}

proc by_name {insts} {
  set keyed [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap item [lsort -dictionary -index 0 $keyed] {lindex $item 1}]
}

# A serpentine over bands of eight rows keeps each hop short.
proc by_location {insts} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set band_height [expr {[ord::dbu_to_microns [$site getHeight]] * 8}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
