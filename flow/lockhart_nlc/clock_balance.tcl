source [file join [file dirname [info script]] clock_report.tcl]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
::mark_clock_nets
estimate_parasitics -placement

# BALANCE GROUPS
# A partition tap drives one clk pin. A leaf tap drives the registers below
# it, through the tree builder's buffers and the clock gates.
proc ::leaf_sinks { tap } {
  set sinks {}
  set nets [list [[[ord::get_db_block] findInst $tap] findITerm Y]]
  set nets [list [[lindex $nets 0] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|ICG)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { ![llength $sinks] } {
    error "clock_balance: no register below $tap"
  }
  return $sinks
}

proc ::pin_latency { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if { ![regexp {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    error "clock_balance: no rising arrival at $pin in scene $scene"
  }
  expr { ($early + $late) / 2.0 }
}

proc ::group_latency { group } {
  set pins [dict get $::balance_groups $group pins]
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [::pin_latency $pin slow] }]
  }
  expr { $total / [llength $pins] }
}

proc ::group_deficit { group } {
  expr { [dict get $::balance_groups $group target] - [::group_latency $group] }
}

set gap $::env(CLOCK_LATENCY_ESTIMATE_GAP)
set ::balance_groups [dict create]
foreach entry $::clock_partition_taps {
  lassign $entry tap pin
  dict set ::balance_groups $tap [dict create pins [list $pin] \
    target [expr { $::env(CLOCK_PARTITION_TARGET) + $gap }]]
}
foreach tap $::clock_taps {
  set target $::env(CLOCK_FLOP_TARGET)
  if { [string match *clock_tap_input_* $tap] } {
    set target $::env(CLOCK_INPUT_TARGET)
  }
  dict set ::balance_groups $tap [dict create pins [::leaf_sinks $tap] \
    target [expr { $target + $gap }]]
}

# PADDING
# Pads in front of the root delay every group alike, so they take the
# smallest shortfall of all groups. Each group's own pads, in front of its
# tap, take the rest. Every pad is one CLOCK_PAD_CELL, about 20 ps at SS, and
# the pad next to a tap then takes the trim cell that lands nearest its
# target.
set ::pad_count 0
proc ::add_pad { load cell } {
  set driver [[ord::get_db_block] findInst [lindex [split $load /] 0]]
  lassign [$driver getLocation] x y
  set pad [insert_buffer -load_pins [get_pins $load] -buffer_cell $cell -buffer_name clock_pad \
    -net_name clock_pad -location [list [::microns $x] [::microns $y]]]
  incr ::pad_count
  ::mark_clock_nets
  estimate_parasitics -placement
  get_full_name $pad
}

proc ::smallest_deficit { } {
  tcl::mathfunc::min {*}[lmap group [dict keys $::balance_groups] { ::group_deficit $group }]
}

set before [::smallest_deficit]
set root_pads {}
if { $before > 0 } {
  lappend root_pads [::add_pad $::clock_root/A $::env(CLOCK_PAD_CELL)]
  set shortfall [::smallest_deficit]
  set step [expr { $before - $shortfall }]
  while { $shortfall > 0.75 * $step } {
    lappend root_pads [::add_pad $::clock_root/A $::env(CLOCK_PAD_CELL)]
    set shortfall [::smallest_deficit]
  }
}
utl::info FLW 9111 [format "clock_balance: %d root pads, smallest shortfall %.1f ps" \
  [llength $root_pads] [::smallest_deficit]]

set trunk_cells [concat $::clock_root $::clock_nodes $root_pads]
dict for {group settings} $::balance_groups {
  lappend trunk_cells $group
  set deficit [::group_deficit $group]
  set last ""
  set step 20.0
  while { $deficit > $step / 2.0 } {
    set last [::add_pad $group/A $::env(CLOCK_PAD_CELL)]
    lappend trunk_cells $last
    set now [::group_deficit $group]
    set step [expr { max(5.0, $deficit - $now) }]
    set deficit $now
  }
  if { $last ne "" } {
    set inst [$block findInst $last]
    set best [[$inst getMaster] getName]
    set best_gap [expr { abs($deficit) }]
    foreach cell $::env(CLOCK_PAD_TRIM_CELLS) {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [::group_deficit $group]
      if { abs($trial) < $best_gap } {
        set best $cell
        set best_gap [expr { abs($trial) }]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set deficit [::group_deficit $group]
  }
  utl::info FLW 9112 [format "clock_balance: %s at %.1f ps for %.1f" $group \
    [::group_latency $group] [dict get $settings target]]
}
foreach cell $trunk_cells {
  set_dont_touch [get_cells $cell]
}
utl::info FLW 9113 "clock_balance: $::pad_count pad buffers"
detailed_placement

# The trunk keeps the places that it was balanced in. Left movable, the
# repairs at global route moved slice 0's tap and trunk node 31 um away, and
# its clk pin then read 311 ps against 290.
foreach cell $trunk_cells {
  [$block findInst $cell] setPlacementStatus FIRM
}
estimate_parasitics -placement
::write_top_clock_report $::env(REPORTS_DIR)/4_cts_clock_balanced.rpt

# PORT BUDGETS AGAINST THE TREE
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::write_stage_summary $::env(REPORTS_DIR)/4_cts_before_repair.rpt

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/4_cts_hold.rpt
::write_stage_summary $reports/4_cts_summary.rpt
::write_top_clock_report $reports/4_cts_clock.rpt
