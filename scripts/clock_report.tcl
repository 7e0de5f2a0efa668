set level $::env(LEVEL)

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {![link_design $level]} {
  puts "FAIL: $level does not link"
  exit 1
}

# The SDC's budgets need the tree's parasitics, and its loads reach the reduced models only when the SPEF is read
# again.
read_spef $::env(SPEF)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CLOCK ARRIVAL
# Arrival at a clock pin is taken midway between its early and late arrival, as the port budgets count it, by the
# sign-off helper that the SDC sources. The timer finds arrivals only when a slack is asked for.
puts [format "SLACK %.4f %.4f" [worst_slack -max] [worst_slack -min]]

proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      return [list $clock [sta::time_sta_ui $seconds]]
    }
  }
  return {}
}

proc register_clock {cell} {
  get_pins -of_objects $cell -filter "is_register_clock == 1"
}

# Flip-flops of this level only: clock gates, SRAMs and hardened partitions are left out.
set flops [get_cells -filter "ref_name =~ sg13g2_*df*"]
set arrivals [dict create]
foreach cell $flops {
  set found [arrival [register_clock $cell]]
  if {[llength $found]} {
    dict lappend arrivals [lindex $found 0] [get_full_name $cell] [lindex $found 1]
  }
}
if {![dict size $arrivals]} {
  puts "FAIL: no clock reaches a flip-flop of $level"
  exit 1
}

# PORT REGISTERS
# A port register takes its D from a data input through logic, or drives a data output through logic. Clocks,
# resets and the scan ports are no data ports.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(rst_|scan_)}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] input
  }
}
foreach pin [get_fanin -to [get_ports $data_outputs] -startpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell] output
  }
}

# REPORT
foreach clock [dict keys $arrivals] {
  set all {}
  set ports {}
  foreach {name time} [dict get $arrivals $clock] {
    lappend all $time
    if {[dict exists $port_registers $name]} {
      lappend ports $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "REGISTERS %s %d %.4f %.4f %.4f" $clock [llength $all] $mean \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  if {[llength $ports]} {
    puts [format "PORTS %s %d %.4f %.4f" $clock [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
  }
  dict set means $clock $mean
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lassign [arrival [register_clock $cell]] clock time
  puts [format "SRAM %s %s %.4f %.4f" [get_full_name $cell] $clock $time [expr {[dict get $means $clock] - $time}]]
}
