# BANKS
# Bank 0 sits in the south-west corner with its pins up, bank 1 in the north-west corner with its pins down,
# so the two pin rows face each other across the capture band.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2} {
  utl::error FLW 921 "expected two bank SRAMs, found [llength $banks]"
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_height [ord::dbu_to_microns [$master getHeight]]

place_macro -macro_name [lindex $banks 0] -location [list $core_left $core_bottom] -orientation MX
place_macro -macro_name [lindex $banks 1] -location [list $core_left [expr {$core_top - $sram_height}]] -orientation R0
