# SRAM INPUT HOLD
# Each input of an SRAM keeps ECO_SRAM_HOLD_MARGIN of hold, above the least margin of release 1.1's east FIFO bank data
# pins. Their launching registers can sit earlier on the tree than the mean arrival that the clock lead counts from,
# so a lead in its window alone does not keep it. A buffer goes in front of the pin, up to three, until it holds.
proc sram_hold_slack {pin} {
  set slack [get_property $pin slack_min]
  expr {[string is double -strict $slack] ? $slack : ""}
}
set sram_buffers 0
set sram_buffer_index 0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    for {set round 0} {$round < 3} {incr round} {
      set slack [sram_hold_slack $pin]
      if {$slack eq "" || $slack >= $::env(ECO_SRAM_HOLD_MARGIN) || [get_property $pin is_clock]} {
        break
      }
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      # A second round on the routed ECO finds the first round's buffers in place.
      while {[[ord::get_db_block] findInst sram_hold_$sram_buffer_index] ne "NULL"} {
        incr sram_buffer_index
      }
      set name sram_hold_$sram_buffer_index
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] -load_pins [list [get_full_name $pin]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      incr sram_buffers
    }
  }
}
utl::info FLW 933 "$sram_buffers buffers for SRAM input hold"
