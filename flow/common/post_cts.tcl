# LONG CLOCK WIRES
# The builder can leave a register on a trunk net hundreds of microns from its driver, whose slew then passes the
# 150 ps allowed at the clock pins, so long tree wires are buffered.
repair_clock_nets -max_wire_length 400

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(COR_CONSTRAINTS)
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Each SRAM clock pin moves up its tree to a buffer of its own that fires SRAM_CLOCK_LEAD_NS ahead of the
# registers at the slow corner. The early edge gives the read path its margin and covers the SRAM input hold.
set corner [lindex $::env(CORNERS) 0]
set buffer_cell sg13g2_buf_4
set branch_delay 0.25
set block [ord::get_db_block]

proc clock_arrival_at {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return ""
}

# Hardened partitions are blocks too, but their clock pins stay on the balanced tree.
# Cells are kept as timer objects, because names such as g_bank[0] are escaped differently in the database.
set macros {}
foreach master $::env(SRAM_MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    lappend macros $cell
  }
}

set lead_count 0
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "is_register_clock==1"] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set target [expr {[mean_clock_arrival $clock $corner] - $::env(SRAM_CLOCK_LEAD_NS)}]

    # Walk from the pin up to the root, and take the net nearest the target with room for one more load
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set chosen ""
    set miss ""
    set net $leaf
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      set loads [expr {[llength [$net getITerms]] - ($driver ne "")}]
      if {$driver eq ""} {
        set arrival 0.0
      } else {
        set arrival [clock_arrival_at [get_pins [$driver getName "/"]] $corner]
      }
      if {$arrival ne "" && $loads < 8} {
        set error [expr {abs($arrival + $branch_delay - $target)}]
        if {$miss eq "" || $error < $miss} {
          set chosen $net
          set miss $error
        }
      }
      if {$driver eq ""} {
        break
      }
      set net ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [$input getNet]
        }
      }
      if {$net eq ""} {
        break
      }
    }
    if {$chosen eq ""} {
      utl::warn FLW 911 "[get_full_name $pin]: no tree net is $::env(SRAM_CLOCK_LEAD_NS) ns ahead of the registers"
      continue
    }

    # New branch
    set leaf_name [$leaf getName]
    set buffer_name "sram_clock_lead_$lead_count"
    set branch_name "sram_clock_lead_net_$lead_count"
    make_instance $buffer_name $buffer_cell
    set branch [make_net $branch_name]
    connect_pin [$chosen getName] $buffer_name/A
    connect_pin $branch $buffer_name/X
    disconnect_pin $leaf_name $pin
    connect_pin $branch $pin
    lassign [$iterm getAvgXY] found x y
    set buffer [$block findInst $buffer_name]
    $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 10.0]}]
    $buffer setPlacementStatus PLACED
    incr lead_count

    # Unloaded leaf
    # The tree builder padded the SRAM branch with delay buffers, which now drive nothing.
    set net [$block findNet $leaf_name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set orphan [[lindex [$net getITerms] 0] getInst]
      set upstream ""
      foreach input [$orphan getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set upstream [[$input getNet] getName]
        }
      }
      delete_instance [$orphan getName]
      delete_net [$net getName]
      set net [expr {$upstream eq "" ? "NULL" : [$block findNet $upstream]}]
    }
  }
}
estimate_parasitics -placement
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "is_register_clock==1"] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set lead [expr {[mean_clock_arrival $clock $corner] - [clock_arrival_at $pin $corner]}]
    utl::info FLW 912 [format "%s leads the registers by %.3f ns at %s" [get_full_name $pin] $lead $corner]
  }
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
