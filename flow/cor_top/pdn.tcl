# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 spans the die for the supply alone and is fed at both ends of every strap.
# Metal5 and TopMetal1 serve the strip, and the partitions cut them elsewhere.
# Every TopMetal2 strap crosses only one band (south partitions, strip or north partitions),
# so the ring in the margins joins the bands into one net.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths 4.0 -spacings 2.0 -core_offsets {6.0 1.0 6.0 1.0}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal5 -width 2.2 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMS
# Their supply pins run upright on Metal4, periphery (VDD!) and array (VDDARRAY!) apart,
# so the Metal5 pitch is short enough to cross both.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# PARTITIONS
# Each partition's supply pins are its TopMetal1 straps, joined where the top's TopMetal2 crosses them.
define_pdn_grid -name partitions -macro -cells cor_chan
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
