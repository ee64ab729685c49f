# ROUTED TIMING ECO
# Runs on the routed and filled database with its own extraction, read for
# each corner on its own. Where hold or setup still miss, the failing ends are
# repaired, the touched nets are routed again and the rows are filled again.
# Otherwise the database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] stage_report.tcl]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc ::read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

::read_extraction $results/5_4_eco_before.spef
::write_stage_summary $reports/5_4_eco_before.rpt
set hold_floor $::env(ECO_HOLD_FLOOR_PS)
set setup_floor $::env(ECO_SETUP_FLOOR_PS)
set misses [expr {[worst_slack -min -scene fast] < $hold_floor || [worst_slack -min -scene slow] < $hold_floor
  || [worst_slack -max -scene slow] < $setup_floor || [worst_slack -max -scene fast] < $setup_floor}]

if {$misses} {
  # Fillers go first, so that new cells find room; the placement of every
  # other cell is kept to find the nets to route again.
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
  detailed_placement

  # NETS TO ROUTE AGAIN
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 931 "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  ::read_extraction $results/5_4_eco_after.spef
}

# REPORTS
::write_stage_summary $reports/5_4_eco_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/5_4_eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/5_4_eco_setup.rpt
write_db $results/5_4_eco.odb
