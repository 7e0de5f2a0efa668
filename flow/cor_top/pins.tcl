source [file join [file dirname [info script]] geometry.tcl]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 921 "no port matches $args"
  }
  return $names
}

set geometry [design_geometry]
# Pins keep a micron from the partitions, so that their wires can leave along the channel.
lassign [dict get $geometry channel] channel_west channel_east
set channel_west [expr {$channel_west + 1.0}]
set channel_east [expr {$channel_east - 1.0}]
lassign [dict get $geometry strip] strip_bottom strip_top
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]

# CORE INTERFACES
# Samples enter at the south mouth of the lower channel, and the packet, result, clock and reset
# ports use the north mouth of the upper one.
set_io_pin_constraint -pin_names [ports smp_*] -region bottom:$channel_west-$channel_east
set_io_pin_constraint -pin_names [ports pkt_* res_* clk_core rst_core_n] -region top:$channel_west-$channel_east

# PASS-THROUGH
# The bus runs along the middle of the strip, so its ports face each other there.
set bus_bottom [expr {$strip_middle - 100}]
set bus_top [expr {$strip_middle + 100}]
set_io_pin_constraint -pin_names [ports pt_in* clk_pt rst_pt_n] -region left:$bus_bottom-$bus_top
set_io_pin_constraint -pin_names [ports pt_out*] -region right:$bus_bottom-$bus_top

# SCAN
set_io_pin_constraint -pin_names [ports scan_*] -region left:[expr {$strip_bottom + 5}]-[expr {$bus_bottom - 5}]
