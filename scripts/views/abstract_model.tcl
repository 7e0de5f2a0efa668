set level $::env(LEVEL)

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# CONSTRAINTS
# write_timing_model counts a clock port's driving cell into every arc, although the level above drives the pin
# with its own tree, so the flow's SDC loses the clock ports' driving cells.
set stream [open $::env(SDC)]
set constraints [split [read $stream] "\n"]
close $stream
set clock_ports {}
foreach line $constraints {
  if {[regexp {^create_clock\s.*\[get_ports \{?([^\s\}\]]+)\}?\]\s*$} $line -> port]} {
    lappend clock_ports $port
  }
}
set kept {}
set dropped {}
foreach line $constraints {
  if {[regexp {^set_driving_cell\s.*\[get_ports \{?([^\s\}\]]+)\}?\]\s*$} $line -> port] && $port in $clock_ports} {
    lappend dropped $port
    continue
  }
  lappend kept $line
}
if {![llength $dropped]} {
  puts "FAIL: $::env(SDC) sets no driving cell on the clock ports $clock_ports"
  exit 1
}
set model_sdc $::env(WORK)/${level}_model.sdc
file mkdir $::env(WORK)
set stream [open $model_sdc w]
puts -nonewline $stream [join $kept "\n"]
close $stream
read_sdc $model_sdc

# PARASITICS
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
# The model would count a source latency in too.
set_clock_latency -source 0 [all_clocks]

# MODEL
puts "driving cell taken off $dropped"
write_timing_model $::env(LIB)
