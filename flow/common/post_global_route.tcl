# ANTENNA REPAIR WITH A MARGIN
# The stock repair after global routing judges each net's antenna ratio on its global-route guides, and detailed
# routing then builds some nets differently: on the first routed area-map top, 84 nets broke the ratio after
# detailed routing although none did at global route, and the diodes added then made the router start again.
# A level that sets ANTENNA_RATIO_MARGIN repairs here again to that margin (percent below the limit), so that the
# diodes are seated before detailed routing, and re-estimates the wires that moved.
if {[info exists ::env(ANTENNA_RATIO_MARGIN)] && $::env(ANTENNA_RATIO_MARGIN) > 0} {
  repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
  estimate_parasitics -global_routing
}

# CORRELATION ENDPOINTS
# The worst hundred setup endpoints at the slow corner, on global-route parasitics, for scripts/correlation.tcl
# to compare with sign-off.
set corner [lindex $::env(CORNERS) 0]
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -corner $corner \
  > $::env(REPORTS_DIR)/5_1_grt_endpoints.rpt
