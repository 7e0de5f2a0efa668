set level $::env(LEVEL)

# LEF
if {[info exists ::env(LEF)]} {
  read_lef $::env(TECH_LEF)
  if {[catch {read_lef $::env(LEF)} message]} {
    puts "FAIL: read_lef: $message"
    exit 1
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    puts "FAIL: no MACRO $level"
    exit 1
  }
  puts [format "SIZE %.3f %.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      puts "PIN [$pin getName]"
    }
  }
  exit 0
}

# LIBERTY
if {[catch {read_liberty $::env(LIB)} message]} {
  puts "FAIL: read_liberty: $message"
  exit 1
}
set cell [get_lib_cells -quiet */$level]
if {![llength $cell]} {
  puts "FAIL: no cell $level"
  exit 1
}
puts [format "AREA %.1f" [get_property $cell area]]
foreach pin [get_lib_pins -of_objects $cell] {
  puts "PIN [get_name $pin]"
}
