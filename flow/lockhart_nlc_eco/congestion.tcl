# GLOBAL ROUTE OF A ROUTED TOP
# The router takes nets that have wires as routed, so the signal wires are
# dropped in this session and every net is routed globally as the flow
# routes it. The final congestion report then gives the overflow of the
# placement. Nothing is saved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CONGESTION_DB) $::env(CONGESTION_SDC)
source $::env(PRE_GLOBAL_ROUTE_TCL)
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(CONGESTION_NAME)_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
