set level $::env(LEVEL)
set spef $::env(SPEF)
set sdc $::env(SDC)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# NETLIST
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
  fail "read_verilog [file tail $::env(NETLIST)]: $message"
}
if {![link_design $level]} {
  fail "$level does not link"
}

# PARASITICS AND CONSTRAINTS
# The SDC's budgets need the tree's parasitics, and its loads reach the reduced models only when the SPEF is read
# again.
proc read_parasitics {} {
  if {[catch {read_spef $::spef} message]} {
    fail "read_spef [file tail $::spef]: $message"
  }
}
read_parasitics
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc [file tail $sdc]: $message"
}
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# A driver without a net (the tree's dummy loads, an unused input port) has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
  listed partial]} {
  fail "[file tail $spef] gives no annotation report"
}
set missing {}
foreach name [string trim $listed] {
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial > 0} {
  fail "[file tail $spef] leaves [llength $missing] loaded drivers without parasitics and $partial in part, such as [lrange $missing 0 2]"
}

# SLACK
report_checks -path_delay max -format end -group_path_count 1
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "report_checks gives no slack with [file tail $sdc]"
  }
}
puts [format "SLACK %.3f %.3f" $setup $hold]
