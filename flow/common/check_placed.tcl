set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# INPUTS
foreach name {ODB SDC SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# DESIGN
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# A warning while the SDC is read means a name that matches nothing.
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set warnings [sta::redirect_string_end]
if {$status} {
  fail "$::env(SDC): $message"
}
foreach line [split $warnings "\n"] {
  if {[string match "*WARNING*" $line] || [string match "*ERROR*" $line]} {
    fail "$::env(SDC): $line"
  }
}
if {![check_setup -unconstrained_endpoints]} {
  fail "$::env(SDC): unconstrained endpoints"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set edge [$other getBBox]
    if {[$inst getName] < [$other getName] && [$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] \
      && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

# SUPPLIES
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message] || !$message} {
    fail "supply [$net getName] is not connected"
  }
}

if {$failures} {
  puts "check_placed: $failures findings in $::env(ODB)"
  exit 1
}
puts "check_placed: $::env(ODB) passes"
