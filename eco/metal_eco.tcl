# METAL-ONLY ECO ON THE ROUTED TOP
# The change list (ECO_CHANGES) gives spare cells their functions and moves pins between nets. Every cell stays
# where it is, so the base layers do not change, and only the nets whose pins changed are routed again.
#
# Inputs, copied into this variant's results by the Makefile: 5_metal_in.odb and 5_metal_in.sdc (the base
# variant's routed top after its timing ECO).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_metal_in.odb 5_metal_in.sdc
set block [ord::get_db_block]

# CHANGE LIST
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

set spares [dict create]
set spare_file [open $::env(SPARES_FILE)]
foreach line [split [read $spare_file] "\n"] {
  if {[regexp {^(spare_\S+) (\S+)} $line -> name master]} {
    dict set spares $name $master
  }
}
close $spare_file

set taken [dict create]
set connections {}
set list_file [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $list_file] "\n"] {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set where "$::env(ECO_CHANGES):$number"
  switch -- [lindex $line 0] {
    spare {
      lassign $line - name master
      if {![dict exists $spares $name]} {
        utl::error FLW 960 "$where: $name is not a spare cell of this level"
      }
      if {[dict get $spares $name] ne $master} {
        utl::error FLW 961 "$where: $name is a [dict get $spares $name], not a $master"
      }
      dict set taken $name 1
    }
    connect {
      if {[llength $line] != 4} {
        utl::error FLW 962 "$where: connect takes an instance, a pin and a net"
      }
      lappend connections [lrange $line 1 3]
    }
    default {
      utl::error FLW 963 "$where: unknown line '$line'"
    }
  }
}
close $list_file

# CELLS BEFORE
# Master, place, orientation and status of every instance, compared after routing.
proc cell_signature {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_signature $inst]
}

# A spare that takes a function must be free: its output open and its inputs on the group's ties.
dict for {name -} $taken {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        utl::error FLW 964 "spare $name is already in use: [[$iterm getMTerm] getName] drives [$net getName]"
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_* [$net getName]])} {
        utl::error FLW 965 "spare $name is already in use: [[$iterm getMTerm] getName] is not tied"
      }
    }
  }
}

# CONNECTIONS BEFORE
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}

# CHANGES
# A cell that is not a spare keeps its function: only its inputs may move.
# The layer adjustments of both levels, without the top's own pre-route hook, which adds antenna diodes.
source $::env(FASTROUTE_TCL)
source [file join [file dirname $::env(FASTROUTE_TCL)] pre_global_route.tcl]
global_route -start_incremental

# Spares are dont_touch, and so are their tie nets: both are released for the change and held again after it.
set held {}
foreach object [concat [lmap name [dict keys $taken] {find_object Inst $name}] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

set made {}
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 966 "$name is not in the design"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 967 "$name has no pin $pin"
  }
  if {![dict exists $taken $name] && ![$iterm isInputSignal]} {
    utl::error FLW 968 "$name is not a spare taken by the list, so its output $pin cannot move"
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend made $net_name
  }
  $iterm disconnect
  $iterm connect $net
}
foreach object $held {
  $object setDoNotTouch 1
}
utl::info FLW 969 "[dict size $taken] spare cells taken, [llength $connections] pins connected, [llength $made] nets made"

# CHANGED NETS
# A net whose pins changed loses its wires and is routed again; a spare's tie net with no load left keeps
# no wire.
set changed {}
set changed_names [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
    dict set changed_names $name 1
  }
}
utl::info FLW 970 "[llength $changed] nets changed: [lsort $changed]"
global_route -end_incremental

# HELD WIRES
# The router also reroutes neighbours and clock trunks of the nets that it routes (63 nets on the first try).
# Every other routed net is therefore held as special wiring made of its own shapes, without route guides,
# while the changed nets are routed, and gets its own wire back afterwards.
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed_names [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held_wires $net $wire
}
utl::info FLW 972 "[expr {[llength $held_wires] / 2}] routed nets held"

# ROUTING
# The access points that the flow's route stored are kept: recomputing them with nets held as special wiring
# stopped the router at the end with a segmentation fault in dbITerm::setAccessPoint.
detailed_route -output_drc $::env(REPORTS_DIR)/8_metal_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -no_pin_access

foreach {net wire} $held_wires {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
check_antennas -report_file $::env(REPORTS_DIR)/8_metal_antennas.log

# CELLS AFTER
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_signature $inst]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0 || [dict size $cells_before] != [llength [$block getInsts]]} {
  utl::error FLW 971 "the ECO changed cells: [llength $moved] moved or added ([lrange $moved 0 9]),\
    [dict size $cells_before] cells before and [llength [$block getInsts]] after"
}

set changed_file [open $::env(REPORTS_DIR)/8_metal_nets.txt w]
puts $changed_file [join [lsort $changed] "\n"]
close $changed_file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
