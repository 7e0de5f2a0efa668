# LONG WIRES
# Nets longer than MAX_WIRE_LENGTH_UM are buffered before the tree, since their slew and load at sign-off
# exceed what placement estimates.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose

# HELD INPUTS
# Repair skips a net that the constraints hold by case analysis, while sign-off still judges its slew. The top's
# scan_mode port fed twelve loads over 1,779 um and read 2.6 ns at sign-off (limit 2.507 ns), so each port listed
# in HELD_INPUTS as NAME:VALUE is repaired once with its case analysis lifted.
if {[info exists ::env(HELD_INPUTS)]} {
  foreach held $::env(HELD_INPUTS) {
    lassign [split $held :] port value
    unset_case_analysis [get_ports $port]
  }
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
  foreach held $::env(HELD_INPUTS) {
    lassign [split $held :] port value
    set_case_analysis $value [get_ports $port]
  }
}

# PASS-THROUGH REPEATERS
# The bus's repeaters come out in columns of one per bit at the same x, which crowd their bins. Each bit's chain
# is moved by up to 105 um along the bus, eight steps apart by bit, which keeps every segment under 900 um.
# Buffers that a flop's output reaches through buffers alone, and that lie over 200 um from it.
proc chain_buffers {flop} {
  set buffers {}
  set front [list [[$flop findITerm Q] getNet]]
  lassign [$flop getLocation] flop_x
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && $inst ni $buffers} {
        lappend buffers $inst
        lappend front [[$inst findITerm X] getNet]
      }
    }
  }
  return [lmap buffer $buffers {
    expr {abs([lindex [$buffer getLocation] 0] - $flop_x) > [ord::microns_to_dbu 200] ? $buffer : [continue]}
  }]
}

set block [ord::get_db_block]
set stage {}
foreach bterm [$block getBTerms] {
  if {![string match {pt_in*} [$bterm getName]]} {
    continue
  }
  # The port's own input buffer may stand between the port and the register.
  set loads [[$bterm getNet] getITerms]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[[[$inst findITerm X] getNet] getITerms]
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend stage [list [$inst getName] $inst]
    }
  }
}
set moved 0
set bit 0
foreach entry [lsort -dictionary -index 0 $stage] {
  set offset [expr {round((($bit % 8) - 3.5) * 30.0 / 0.48) * 0.48}]
  foreach buffer [chain_buffers [lindex $entry 1]] {
    lassign [$buffer getLocation] x y
    $buffer setLocation [expr {$x + [ord::microns_to_dbu $offset]}] $y
    incr moved
  }
  incr bit
}
utl::info FLW 940 "$moved pass-through repeaters on $bit bits staggered"
