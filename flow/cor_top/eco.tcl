# TIMING ECO ON THE ROUTED TOP
# Global routing's estimate of the top's long wires falls short of the routed ones: nets that cross the strip
# came out two to three times the capacitance that the repair after global routing saw. This stage repairs the
# routed database against sign-off's extraction of its wires, reroutes only what the repair touched,
# and hands the result to the flow's final report and GDS steps as 6_1_fill.odb of its own variant.
#
# Each round times one mode (ECO_MODE) and repairs the classes in ECO_REPAIRS. Inputs, copied into this variant's
# results by the Makefile: ECO_INPUT.odb and ECO_INPUT.sdc, the base variant's 6_routed files for the first round
# (shift mode's hold) and the round before's 6_1_fill files for the next (func mode's hold and SRAM input hold,
# then SRAM input hold again).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
# The approved list holds here too: without it, hold repair took sg13g2_dlygate4sd3_1 (54 on the first ECO).
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS AND PARASITICS
# ECO_MODE's SDC on the built tree, and sign-off's extraction of the routed base database, one file a corner
# (ECO_PARASITICS, written by 'signoff run --only parasitics'). On the first routed top the flow's own extraction
# read the worst path 0.74 ns better than sign-off's (-1.32 against -2.07 ns), with about 10% less capacitance on
# the long nets, so a repair against it would stop short.
# Each mode is timed as sign-off times it. The extraction comes first, since the SDC's port budgets count from the
# mean clock arrival when it is read: read over the database alone, they counted from a register that sat 0.07 ns
# off the extracted mean at fast and 0.17 ns at slow (release 1.4). The SPEF is read again after the SDC, whose loads
# reach the reduced models only then. The scan enable is held as the mode holds it, not left free as the flow leaves
# it, and the input ports keep ECO_INPUT_HOLD_MARGIN in place of the flow's margin.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set constraints [dict create func $::env(COR_CONSTRAINTS) shift $::env(ECO_SHIFT_CONSTRAINTS)]
if {![dict exists $constraints $mode]} {
  utl::error FLW 936 "ECO_MODE must be func or shift, not $mode"
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::env(FLOW_INPUT_HOLD_MARGIN) $::env(ECO_INPUT_HOLD_MARGIN)
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
    if {[llength $files] != 1} {
      utl::error FLW 932 "expected one extraction for the $corner corner in $::env(ECO_PARASITICS), found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
  }
}
read_extracted
set ::clock_tree_built 1
read_sdc [dict get $constraints $mode]
set_propagated_clock [all_clocks]
read_extracted

proc report_state {when} {
  utl::info FLW 930 [format "%s, %s mode: setup %.3f ns (TNS %.2f), hold %.3f ns" $when $::mode [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min]]
  report_check_types -max_slew -max_capacitance -violators
}
report_state "routed, before the ECO"

# PORT BUDGETS' REFERENCE
# With both corners loaded, the SDC's at_mean_arrival counts the port budgets from the register nearest the mean
# clock arrival at every corner at once; sign-off, one corner a session, counts them from the register nearest that
# corner's own mean. A path from an input port is therefore off sign-off's by the two registers' difference at its
# corner: it put every input setup endpoint 0.010 ns below a one-corner session's at slow in the func round of the
# release 1.4.1 run, which failed make eco-agreement. Each offset is logged, the endpoint reports take it out, and
# an offset at the fast corner beyond ECO_INPUT_HOLD_MARGIN stops the ECO, since that margin is what keeps the
# inputs' hold repair on sign-off's side of it.
proc reference_offsets {} {
  set chosen {}
  foreach key [array names ::clock_arrival::chosen] {
    if {![regexp {^([^,]+),(.+)$} $key -> clock label]} {
      utl::error FLW 945 "unexpected port budget reference $key"
    }
    if {[dict exists $chosen $clock] && [dict get $chosen $clock label] ne $label} {
      utl::error FLW 945 "the port budgets of $clock count from two registers, [dict get $chosen $clock label] and $label"
    }
    dict set chosen $clock [dict create label $label pin $::clock_arrival::chosen($key)]
  }
  set offsets {}
  dict for {clock reference} $chosen {
    lassign [::clock_arrival::measure $clock] name pins means
    set own [::clock_arrival::at_vertex [lindex [[dict get $reference pin] vertices] 0] rise 1]
    set arrivals {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $clock]} {
        lappend arrivals [sta::get_full_name $pin] [dict get $rising $clock]
      }
    }
    dict for {corner mean} $means {
      # sign-off's pick at this corner alone, ranked as at_mean_arrival ranks it
      set ranked {}
      foreach {label times} $arrivals {
        if {![dict exists $times $corner]} continue
        set time [dict get $times $corner]
        lappend ranked [list [expr {abs($time - $mean)}] $label $time]
      }
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label time
      set offset [sta::time_sta_ui [expr {[dict get $own $clock $corner] - $time}]]
      dict set offsets $clock $corner $offset
      utl::info FLW 944 [format "%s budgets at %s count from %s, %+.4f ns from sign-off's %s" $clock $corner \
        [dict get $reference label] $offset $label]
      if {$corner eq "fast" && abs($offset) > $::env(ECO_INPUT_HOLD_MARGIN)} {
        utl::error FLW 945 "the $clock reference is [format %.4f $offset] ns off sign-off's at fast, beyond the input margin"
      }
    }
  }
  return $offsets
}
set ::reference_offsets [reference_offsets]

# ENDPOINTS AS SIGN-OFF READS THEM
# The worst hundred hold endpoints at the fast corner and setup endpoints at the slow corner, in the layout of
# report_checks -format end, for make eco-agreement to compare with a one-corner session. A path from an input port
# gets its ECO_INPUT_HOLD_MARGIN back and its reference offset taken out, so that each slack is in sign-off's terms.
proc write_endpoints {check corner file} {
  set inputs [lmap port [all_inputs] {get_full_name $port}]
  set side [expr {$check eq "hold" ? "min" : "max"}]
  set rows {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack] {
    set slack [get_property $path slack]
    if {[get_full_name [get_property $path startpoint]] in $inputs} {
      # a later reference makes a later input arrival: less setup slack, more hold slack
      set clock [get_property $path startpoint_clock]
      set offset 0.0
      if {$clock ne "" && [dict exists $::reference_offsets [get_name $clock] $corner]} {
        set offset [dict get $::reference_offsets [get_name $clock] $corner]
      }
      if {$check eq "hold"} {
        set slack [expr {$slack + $::env(ECO_INPUT_HOLD_MARGIN) - $offset}]
      } else {
        set slack [expr {$slack + $offset}]
      }
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set required [expr {$check eq "hold" ? $arrival - $slack : $arrival + $slack}]
    lappend rows [list [get_full_name [get_property $path endpoint]] $required $arrival $slack]
  }
  set stream [open $file w]
  puts $stream "# The ECO's worst $check endpoints at $corner in $::mode mode, in sign-off's terms (flow/cor_top/eco.tcl)"
  puts $stream "Endpoint Required Arrival Slack"
  puts $stream [string repeat - 72]
  foreach row [lrange [lsort -real -index 3 $rows] 0 99] {
    puts $stream [format "%s %.4f %.4f %.4f" {*}$row]
  }
  close $stream
}
write_endpoints hold fast $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_hold_fast.rpt
write_endpoints setup slow $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_setup_slow.rpt

# CONNECTIONS BEFORE
# A net is rerouted when its pins or their places change: each net's pins and their cells' places are
# recorded now and compared after the repair.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

# REPAIR
# Fill cells come out so that repair buffers and moved cells have room, and go back after routing.
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [file normalize [info script]]] .. common pre_global_route.tcl]
# The stored access points are the flow's, whose tie vias lie in the keepouts' windows. A later round's input still
# holds the first round's keepouts, which stay, since the earlier round's routing has stored access points of its own.
source [file join [file dirname [file normalize [info script]]] .. common spare_keepouts.tcl]
if {[llength [spare_keepouts]] == 0} {
  spare_keepouts_add
}
global_route -start_incremental
# Sign-off's extraction of the first routed top read up to 30% more on some long nets than the flow's, so
# slew and capacitance are repaired with a margin.
if {"electrical" in $::env(ECO_REPAIRS)} {
  repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -match_cell_footprint
}
if {"setup" in $::env(ECO_REPAIRS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint
}
if {"hold" in $::env(ECO_REPAIRS)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
    -match_cell_footprint
}
if {"sram_hold" in $::env(ECO_REPAIRS)} {
  source [file join [file dirname [file normalize [info script]]] sram_hold.tcl]
}
detailed_placement
check_placement -verbose

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 931 "$changed nets changed by the ECO are rerouted"
global_route -end_incremental

# ROUTING
# Antennas are repaired as after the flow's own route: a diode beside each violating gate, and only its net
# routed again.
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
if {$changed > 0} {
  detailed_route {*}$route_args
  source [file join [file dirname [file normalize [info script]]] post_detail_route.tcl]
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ESTIMATE AFTER THE ECO
# Global-route parasitics of the rerouted design, for the log only; the final report extracts again.
estimate_parasitics -global_routing
report_state "after the ECO, global-route parasitics"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
