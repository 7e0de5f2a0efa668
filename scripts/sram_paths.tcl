set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
# One corner a session, as sign-off times it, on sign-off's netlist and extraction of the top. Without a database
# the SDC's port budgets count the SRAMs into the registers' mean arrival, which moves port paths by a few
# picoseconds but none of the SRAM's own.
set corner [setting CORNER slow_1p08V_125C]
set role [lindex [split $corner _] 0]
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $sram_corners $role]} {
  fail "no SRAM view for the corner $corner"
}
set signoff_dir [setting SIGNOFF_DIR build/signoff/cor_top]
set netlist [setting NETLIST $signoff_dir/layout/final.v]
set spef [setting SPEF $signoff_dir/parasitics/$corner.spef]
set sdc [setting SDC flow/cor_top/func.sdc]
set top [setting TOP cor_top]
set sram [setting SRAM {u_result/g_bank[1].u_ram/u_sram}]

set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs [list $stdcell_lib/sg13g2_stdcell_$corner.lib]
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend libs $sram_lib/${master}_[dict get $sram_corners $role].lib
}
# The partition stands in the top as its timing view. A netlist without it names none.
set chan_views [setting CHAN_VIEWS build/cor_chan/results/ihp-sg13g2/cor_chan/base]
if {$chan_views ne "none"} {
  lappend libs $chan_views/cor_chan_$role.lib
}
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if {![link_design $top]} {
  fail "$top does not link"
}
set instance [get_cells -quiet $sram]
if {![llength $instance]} {
  set instance [get_cells -quiet [string map {[ \\[ ] \\]} $sram]]
}
if {![llength $instance]} {
  fail "$sram is not in $netlist"
}

# CONSTRAINTS
# The port budgets need the tree's parasitics, and loads reach the reduced models only when the SPEF is read again.
read_spef $spef
unset -nocomplain ::env(SCAN_EN_FREE)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

# CLOCK LEAD
# Arrivals are taken midway between early and late, as the port budgets count them, and the lead against the mean
# of the top's own flip-flops, as in the clock report.
proc arrival {pin} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {name seconds} $corners {
      return [list $clock [sta::time_sta_ui $seconds]]
    }
  }
  return {}
}
sta::worst_slack_cmd max
set clock_pin [get_pins -of_objects $instance -filter "is_register_clock == 1"]
lassign [arrival $clock_pin] clock sram_arrival
if {$clock eq ""} {
  fail "no clock arrives at [get_full_name $clock_pin]"
}
set flop_arrivals {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*"] {
  lassign [arrival [get_pins -of_objects $cell -filter "is_register_clock == 1"]] flop_clock time
  if {$flop_clock eq $clock} {
    lappend flop_arrivals $time
  }
}
if {![llength $flop_arrivals]} {
  fail "no flip-flop is clocked by $clock"
}
set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "%s at %s: clock pin %.3f ns, mean of %d flip-flops %.3f ns, lead %.3f ns" $sram $corner \
  $sram_arrival [llength $flop_arrivals] $mean [expr {$mean - $sram_arrival}]]

# PATHS
# Each group's worst setup and hold path, into the SRAM's inputs and from its read data to the registers.
# A group whose pins are all tied carries no path and is listed as tied. The self-test pins are left out.
set groups {
  address A_ADDR*
  data A_DIN*
  bit_mask A_BM*
  write_enable A_WEN
  read_enable A_REN
  chip_select A_MEN
  read_data A_DOUT*
}
set worst {max "" min ""}
set rows {}
set tied {}
foreach {group pattern} $groups {
  set pins [get_pins -quiet -of_objects $instance -filter "lib_pin_name =~ $pattern"]
  if {![llength $pins]} {
    fail "$sram has no pin $pattern"
  }
  set pins [lmap pin $pins {expr {[sta::pin_sim_logic_value $pin] in {0 1} ? [continue] : $pin}}]
  if {![llength $pins]} {
    lappend tied $group
    continue
  }
  set row [list $group]
  foreach side {max min} {
    if {$group eq "read_data"} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
      fail "no [expr {$side eq "max" ? "setup" : "hold"}] path [expr {$group eq "read_data" ? "from" : "to"}] $sram/$pattern"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e3} {
      fail "$group has no $side slack at $corner"
    }
    lappend row $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
  }
  lappend rows $row
}
puts [format "%-13s %9s %9s  %s" group setup hold "worst setup path; worst hold path"]
foreach row $rows {
  lassign $row group setup setup_from setup_to hold hold_from hold_to
  puts [format "%-13s %9.3f %9.3f  %s -> %s; %s -> %s" $group $setup $hold $setup_from $setup_to $hold_from $hold_to]
}
if {[llength $tied]} {
  puts "tied, no path: [join $tied {, }]"
}
puts [format "worst at %s: setup %.3f ns, hold %.3f ns" $corner [dict get $worst max] [dict get $worst min]]
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
  fail "$sram misses timing at $corner"
}
