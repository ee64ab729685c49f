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

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the
# extraction, they picked another register than sign-off does, and the
# adaptation partition's scan_in hold read +6.3 ps here against -2.8 ps at
# sign-off. They are read again on the extraction, which is then read again.
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_4_eco_before.spef
}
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
  source $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco_after.spef
  }
}

# THRESHOLD VOLTAGE BY SLACK
# Where a level sets ECO_VT_KEEP_PS, every logic cell in the SLVT or LVT
# flavour takes the next slower flavour of the same cell, whose footprint
# and pins are the same, so no wire moves. Cells are taken from the most
# slack down, and a swap stays only while the worst setup path through the
# cell keeps that much slack at SS and no cell that drives it loses slack
# below that much, since the slower flavour's input pins load the drivers a
# little differently. Clock cells, flops, clock gates and held cells keep
# their flavour.
proc ::output_slack { inst } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ::driver_slacks { inst } {
  set slacks {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend slacks [::output_slack [get_cells -of_objects $driver]]
    }
  }
  return $slacks
}

if {[info exists ::env(ECO_VT_KEEP_PS)]} {
  set keep $::env(ECO_VT_KEEP_PS)
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(SDF|DFF|ICG|FILL|TAP|DECAP|TIE)} $master]} continue
    if {![regexp {_ASAP7_75t_(SL|L)$} $master]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    set slack [::output_slack [get_cells [$inst getName]]]
    if {$slack < $keep || $slack > 1e8} continue
    lappend candidates [list $slack [$inst getName] $master]
  }
  set swaps [dict create]
  set wns_before [worst_slack -max -scene slow]
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack name master
    set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
    set cell [get_cells $name]
    set drivers_before [::driver_slacks $cell]
    replace_cell $cell [lindex [get_lib_cells *_SS_*/$slower] 0]
    set kept [expr {[::output_slack $cell] >= $keep}]
    foreach before $drivers_before after [::driver_slacks $cell] {
      if {$after < min($keep, $before)} {
        set kept 0
      }
    }
    if {!$kept} {
      replace_cell $cell [lindex [get_lib_cells *_SS_*/$master] 0]
    } else {
      dict set swaps $name $master
    }
  }

  # The slack read at each cell during the swaps came out higher than the
  # whole design read afterwards (11.1 ps on the slice with 12 ps kept), so
  # the swaps on the worst path are undone until it keeps the slack again.
  set floor [expr {min($keep, $wns_before)}]
  set undone 0
  while {[worst_slack -max -scene slow] < $floor} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -scenes slow] 0]
    set found 0
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $swaps $name]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells *_SS_*/[dict get $swaps $name]] 0]
        dict unset swaps $name
        incr undone
        set found 1
      }
    }
    if {!$found} break
  }
  utl::info FLW 934 "eco: [dict size $swaps] of [llength $candidates] cells with $keep ps of slack or more took a slower flavour, $undone swaps undone on the worst paths"
}

# REPORTS
::write_stage_summary $reports/5_4_eco_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/5_4_eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/5_4_eco_setup.rpt
write_db $results/5_4_eco.odb
