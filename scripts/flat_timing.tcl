set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# LEVEL picks the defaults, which are the sign-off run's netlist and parasitics. {corner} in a SPEF path stands
# for the corner's name.
set level [setting LEVEL cor_top]
set signoff_out build/signoff/$level
set netlist [setting NETLIST $signoff_out/layout/final.v]
set spef [setting SPEF "$signoff_out/parasitics/{corner}.spef"]
set sdc_dir [setting SDC_DIR flow/$level]
set modes [setting MODES {func shift}]
if {$level eq "cor_top"} {
  set chan_netlist [setting CHAN_NETLIST build/signoff/cor_chan/layout/final.v]
  set chan_spef [setting CHAN_SPEF "build/signoff/cor_chan/parasitics/{corner}.spef"]
  set chan_instances [setting CHAN_INSTANCES {u_chan0 u_chan1 u_chan2 u_chan3}]
} else {
  set chan_netlist [setting CHAN_NETLIST ""]
  set chan_spef [setting CHAN_SPEF ""]
  set chan_instances [setting CHAN_INSTANCES ""]
}

# The cells' Liberty is the platform's copy, which the flow and sign-off read. The kit's own copy is a later
# revision with other pin capacitance ranges and tables, which moved the top's clock arrivals at fast by up to 16 ps
# against sign-off's.
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set corners {
  slow_1p08V_125C slow_1p08V_125C
  fast_1p32V_m40C fast_1p32V_m55C
}

# DRIVER
# Each corner and mode gets an sta session of its own: one corner loaded at a time, and an SDC is never read over
# another.
if {![info exists ::env(FLAT_SESSION)]} {
  set failed 0
  set rows {}
  set throughs {}
  foreach {corner sram_corner} $corners {
    foreach mode $modes {
      set ::env(FLAT_SESSION) "$corner $sram_corner $mode"
      set status [catch {exec timeout 3600 sta -no_init -no_splash -threads 4 -exit $script 2>@1} output]
      set row [regexp -inline -line {^ROW .*$} $output]
      foreach line [regexp -all -inline -line {^THROUGH .*$} $output] {
        lappend throughs [lrange $line 1 end]
      }
      foreach line [split $output "\n"] {
        if {[regexp {^(FAIL|NOTE|Error)} $line]} {
          puts $line
        }
      }
      if {$status || ![llength $row]} {
        puts "FAIL: $mode at $corner gave no slack"
        set failed 1
        lappend rows [list $mode $corner - - -]
      } else {
        lappend rows [lrange [lindex $row 0] 1 end]
      }
    }
  }

  puts [format "%-6s %-16s %10s %10s %10s" mode corner "WNS (ns)" "TNS (ns)" "hold (ns)"]
  foreach row $rows {
    puts [format "%-6s %-16s %10s %10s %10s" {*}$row]
  }
  if {[llength $throughs]} {
    puts "\npaths through [setting THROUGH {}]"
    puts [format "%-6s %-16s %6s %10s %-40s %10s %s" mode corner nets "setup (ns)" endpoint "hold (ns)" endpoint]
    foreach row $throughs {
      puts [format "%-6s %-16s %6s %10s %-40s %10s %s" {*}$row]
    }
  }
  foreach row $rows {
    lassign $row mode corner setup total hold
    if {[string is double -strict $setup] && ($setup < 0 || $hold < 0)} {
      puts "FAIL: $mode at $corner has negative slack"
      set failed 1
    }
  }
  if {$failed} {
    exit 1
  }
  exit 0
}

# SESSION
lassign $::env(FLAT_SESSION) corner sram_corner mode
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc spef_path {template} {
  return [string map [list "{corner}" $::corner] $template]
}

set files [list $netlist [spef_path $spef] $sdc_dir/$mode.sdc]
if {$chan_netlist ne ""} {
  lappend files $chan_netlist [spef_path $chan_spef]
}
foreach file $files {
  if {![file readable $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# LIBRARIES
read_liberty $stdcell_lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}

# NETLISTS
# The partition's netlist goes first, so that the top's instances of it link to its cells.
if {$chan_netlist ne ""} {
  read_verilog $chan_netlist
}
read_verilog $netlist
if {![link_design $level]} {
  puts "FAIL: $level does not link"
  exit 1
}

# PARASITICS
# Each copy of the partition takes the partition's own SPEF under its instance name.
# The reader takes the file's own divider from its header; the timer's divider stays /, so that the names that
# hold a / as a plain character (flattened hierarchy) match the netlist's escaped ones.
proc read_parasitics {file args} {
  if {[catch {read_spef {*}$args $file} message]} {
    fail "$file: $message"
  }
}
proc read_all_parasitics {} {
  read_parasitics [spef_path $::spef]
  foreach instance $::chan_instances {
    read_parasitics [spef_path $::chan_spef] -path $instance
  }
}
read_all_parasitics

# CONSTRAINTS
# The flow's variable would leave scan_en free in the functional mode.
unset -nocomplain ::env(SCAN_EN_FREE)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_dir/$mode.sdc} message]} {
  puts "FAIL: $sdc_dir/$mode.sdc: $message"
  exit 1
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set by the SDC reaches a net's reduced model only when its SPEF is read again.
read_all_parasitics

# ANNOTATION
# A driver without a net (the tree's dummy loads, an unused input port) has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
  listed partial]} {
  fail "no annotation report"
} else {
  set missing {}
  foreach name [string trim $listed] {
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
  }
  if {$partial > 0} {
    puts "NOTE: $mode at $corner: $partial drivers are partly annotated"
  }
}

# SLACK
set setup [worst_slack -max]
set total [total_negative_slack -max]
set hold [worst_slack -min]
foreach {name value} [list setup $setup hold $hold total $total] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$mode at $corner: no $name slack ($value)"
  }
}
if {$failures} {
  exit 1
}
puts [format "ROW %s %s %.3f %.3f %.3f" $mode $corner $setup $total $hold]

# PATHS THROUGH NETS
# THROUGH names nets (the metal ECO's, say) whose own worst setup and hold paths are printed too.
set through [setting THROUGH ""]
if {$through ne ""} {
  set nets [get_nets -quiet $through]
  if {![llength $nets]} {
    puts "FAIL: no net matches $through"
    exit 1
  }
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $nets -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts "FAIL: $mode at $corner: no $side path through $through"
      exit 1
    }
    lappend slacks [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
  puts "THROUGH $mode $corner [llength $nets] $slacks"
}

# PATHS
# With REPORT_DIR set, each session also writes its worst setup and hold paths there.
set report_dir [setting REPORT_DIR ""]
if {$report_dir ne ""} {
  file mkdir $report_dir
  foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pins} \
      -digits 3 > $report_dir/${mode}_${corner}_$name.rpt
  }
}
