# STALE CONGESTION REPORTS
# The router writes a congestion report only where an edge is over capacity,
# so the reports of an earlier run are removed before this one routes.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
file delete -force $::env(RESULTS_DIR)/5_1_grt_overflow.txt
