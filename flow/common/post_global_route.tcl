# CORRELATION ENDPOINTS
# The worst hundred setup endpoints at the slow corner, on global-route parasitics, for scripts/correlation.tcl
# to compare with sign-off.
set corner [lindex $::env(CORNERS) 0]
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -corner $corner \
  > $::env(REPORTS_DIR)/5_1_grt_endpoints.rpt
