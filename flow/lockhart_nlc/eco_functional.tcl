# FUNCTIONAL ECO OF THE ROUTED TOP
# The start database takes the patch written by eco_patch.py. Start cells are
# locked while the new cells are legalized into free sites, new registers
# hang on existing clock leaves, and only the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source [file join [file dirname [info script]] .. common stage_report.tcl]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]
set ::log [open $::env(ECO_LOG) w]
set log $::log

# The global routes keep the flow's layers, clock nets on M5 to M7 among them.
source $::env(PRE_GLOBAL_ROUTE_TCL)

proc ::read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ::is_fill { inst } {
  string match FILLER_* [$inst getName]
}

# START STATE
::read_extraction $results/5_5_eco_start.spef
::write_stage_summary $reports/5_5_eco_start.rpt
set start_setup [worst_slack -max -scene slow]

proc ::clock_sink_slew { } {
  set worst 0
  set where ""
  foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  list $worst $where
}
lassign [::clock_sink_slew] start_slew start_slew_pin
utl::info FLW 945 [format "eco: worst clock edge at SS %.1f ps, at %s" $start_slew $start_slew_pin]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]]
}

# Mean arrival at SS of the register sinks of every ungated clock leaf.
set leaf_arrival [dict create]
set leaf_places [dict create]
set leaf_sinks [dict create]
foreach sink [::clock_sink_latencies slow] {
  lassign $sink pin latency
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[[[$driver getInst] getMaster] isBlock]} continue
  dict lappend leaf_arrival [$net getName] $latency
  dict lappend leaf_places [$net getName] [[$iterm getInst] getLocation]
}
# A new sink delays its leaf a little, so leaves whose registers capture
# with little hold slack take none. Nor does the leaf of the register that
# the port budgets are referred to, whose delay would move every port.
set reference [lsearch -exact $::outside -reference_pin]
if {$reference < 0} {
  error "eco: the port budgets name no reference register"
}
set pin [get_full_name [lindex $::outside [expr {$reference + 1}]]]
set reference_leaves [list [[[$block findITerm $pin] getNet] getName]]
utl::info FLW 944 "eco: port budgets refer to $pin on $reference_leaves"

set leaf_hold [dict create]
dict for {name values} $leaf_arrival {
  dict set leaf_arrival $name [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  dict set leaf_sinks $name [expr {[llength [[$block findNet $name] getITerms]] - 1}]
  set least 1e9
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {D SI} {
      set data [$inst findITerm $pin]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] slack_min]
      if {$slack ne "" && $slack < $least} {
        set least $slack
      }
    }
  }
  dict set leaf_hold $name $least
}

# PATCH
proc ::eco_add_cell { name master } {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[odb::dbInst_create $::block $cell $name] eq "NULL"} {
    error "eco: cannot create $name"
  }
}

proc ::eco_connect { inst pin net } {
  set iterm [[$::block findInst $inst] findITerm $pin]
  $iterm connect [$::block findNet $net]
}

proc ::eco_reconnect { inst pin old net } {
  set iterm [[$::block findInst $inst] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "eco: $inst/$pin is on [[$iterm getNet] getName], not $old"
  }
  lappend ::touched_nets $old
  $iterm disconnect
  $iterm connect [$::block findNet $net]
}

# Start logic that fed only the replaced inputs goes, and its sites are
# filled like those of lost fill.
proc ::eco_remove_cell { name } {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  set box [$inst getBBox]
  lappend ::removed_sites [list [$box yMin] [$box xMin] [$box xMax] [[$inst getMaster] getName] [$inst getOrient]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach name [lsort -unique $nets] {
    set net [$::block findNet $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    } else {
      lappend ::touched_nets $name
    }
  }
}

set ::removed_sites {}
set ::touched_nets {}
global_route -start_incremental
remove_fillers
source $::env(ECO_PATCH_TCL)

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_insts $inst
  }
}
utl::info FLW 941 "eco: [llength $new_insts] cells from the patch, [llength $eco_registers_added] of them registers"

# PLACEMENT
# Each new cell starts at the centre of the placed cells on its nets, in the
# order of the patch, so that a cone grows out from the logic it hangs on.
proc ::net_centre { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

foreach inst $new_insts {
  $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set centre [::net_centre $inst]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

proc ::lock_start { } {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc ::unlock_start { } {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      $inst setPlacementStatus [lindex [dict get $::start $name] 2]
    }
  }
}

::lock_start
detailed_placement
::unlock_start

# CLOCK LEAVES
# A new register takes the ungated leaf with a sink nearest to it whose sinks
# arrive within the window at SS, within the leaf's fanout limits. A leaf
# whose sinks all lie far away would take a long branch and a slow clock
# edge, so the nearest sink must lie within reach. Registers with the fewest
# leaves in reach choose first.
set target $::env(CLOCK_FLOP_TARGET)
set reach [expr {$::env(ECO_CLOCK_WINDOW_PS) - $::env(ECO_CLOCK_GUARD_PS)}]
set reach_dbu [expr {round($::env(ECO_LEAF_REACH_UM) * $dbu)}]
set ::leaf_added [dict create]
set ::leaf_cap [dict create]
set ::hung [dict create]
dict for {leaf arrival} $leaf_arrival {
  dict set ::leaf_added $leaf 0
  dict set ::leaf_cap $leaf $::env(ECO_LEAF_MAX_ADDED)
}

proc ::leaf_distance { leaf x y {self ""} } {
  set distance ""
  set places [dict get $::leaf_places $leaf]
  dict for {name other} $::hung {
    if {$other eq $leaf && $name ne $self} {
      lappend places [[$::block findInst $name] getLocation]
    }
  }
  foreach place $places {
    lassign $place lx ly
    set gap [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance eq "" || $gap < $distance} {
      set distance $gap
    }
  }
  return $distance
}

proc ::leaf_fits { leaf } {
  upvar #0 leaf_arrival arrival leaf_sinks sinks leaf_hold hold reference_leaves reference target target reach reach
  expr {abs([dict get $arrival $leaf] - $target) <= $reach
    && [dict get $sinks $leaf] < $::env(ECO_LEAF_MAX_SINKS)
    && [dict get $hold $leaf] >= $::env(ECO_LEAF_HOLD_PS)
    && $leaf ni $reference
    && [dict get $::leaf_added $leaf] < [dict get $::leaf_cap $leaf]}
}

proc ::hang { name } {
  set inst [$::block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {leaf arrival} $::leaf_arrival {
    if {![::leaf_fits $leaf]} continue
    set distance [::leaf_distance $leaf $x $y]
    if {$distance > $::reach_dbu} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    close $::log
    error "eco: no clock leaf within $::target +-$::reach ps with a sink within $::env(ECO_LEAF_REACH_UM) um of $name"
  }
  [$inst findITerm CLK] connect [$::block findNet $best]
  dict set ::hung $name $best
  dict incr ::leaf_sinks $best
  dict incr ::leaf_added $best
  lappend ::touched_nets $best
}

proc ::unhang { name } {
  set leaf [dict get $::hung $name]
  [[$::block findInst $name] findITerm CLK] disconnect
  dict unset ::hung $name
  dict incr ::leaf_sinks $leaf -1
  dict incr ::leaf_added $leaf -1
}

set order {}
foreach name $eco_registers_added {
  lassign [[$block findInst $name] getLocation] x y
  set choices 0
  dict for {leaf arrival} $leaf_arrival {
    if {[::leaf_distance $leaf $x $y] <= $reach_dbu} {
      incr choices
    }
  }
  lappend order [list $choices $name]
}
foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
  ::hang [lindex $entry 1]
}

# A leaf whose clock edge at SS grows past the limit on placement estimates
# gives up its farthest new sink, takes one fewer from then on, and the
# register hangs again elsewhere.
set slew_limit $::env(ECO_CLOCK_SLEW_PS)
for {set round 0} {$round < 60} {incr round} {
  estimate_parasitics -placement
  set moved {}
  foreach leaf [lsort -unique [dict values $::hung]] {
    set net [$block findNet $leaf]
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_limit} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set far ""
    set far_distance -1
    dict for {name other} $::hung {
      if {$other ne $leaf} continue
      lassign [[$block findInst $name] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_distance} {
        set far $name
        set far_distance $distance
      }
    }
    ::unhang $far
    dict set ::leaf_cap $leaf [dict get $::leaf_added $leaf]
    lappend moved $far
    puts $log [format "clock edge of %s at %.1f ps: %s hangs elsewhere" $leaf $worst $far]
  }
  if {![llength $moved]} break
  foreach name $moved {
    ::hang $name
  }
}
if {[llength $moved]} {
  close $log
  error "eco: clock leaves still over $slew_limit ps after $round rounds"
}
dict for {name leaf} $::hung {
  lassign [[$block findInst $name] getLocation] x y
  puts $log [format "clock %s %s %.1f ps %.1f um hold %.1f ps" $name $leaf [dict get $leaf_arrival $leaf] \
    [expr {[::leaf_distance $leaf $x $y $name] / double($dbu)}] [dict get $leaf_hold $leaf]]
}

# REPAIR
# Start cells keep their masters, and nets between start cells alone stay
# as they are, so the repairs work on the new logic. Its setup aim is the
# start's own worst slack at SS, so the patch sets no new worst path.
set kept_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
estimate_parasitics -placement
set setup_aim [expr {max($::env(ECO_SETUP_MARGIN_PS), $start_setup + $::env(ECO_SETUP_MARGIN_PS))}]
utl::info FLW 943 [format "eco: setup aim %.1f ps" $setup_aim]
repair_design -verbose
::lock_start
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $setup_aim -verbose
repair_timing -setup -setup_margin $setup_aim -verbose
detailed_placement
::unlock_start
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# START CELLS STAY
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] location master
  if {$location ne [$inst getLocation]} {
    incr moved
    puts $log "moved $name from $location to [$inst getLocation]"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts $log "resized $name from $master to [[$inst getMaster] getName]"
  }
}
if {$moved || $resized} {
  error "eco: $moved start cells moved and $resized resized"
}

# FILL
# Start fill goes back wherever no new cell took its sites. The sites that
# lost their fill and hold no new cell get fill of the same flavour, widest
# first, so every row stays closed and no other fill cell changes.
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_back 0
set lost {}
dict for {name state} $start {
  if {![string match FILLER_* $name]} continue
  lassign $state location master status orient
  set cell [$db findMaster $master]
  lassign $location x0 y0
  set x1 [expr {$x0 + [$cell getWidth]}]
  set y1 [expr {$y0 + [$cell getHeight]}]
  set clash 0
  foreach box $taken {
    lassign $box ax0 ay0 ax1 ay1
    if {$ax0 < $x1 && $x0 < $ax1 && $ay0 < $y1 && $y0 < $ay1} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend lost [list $y0 $x0 $x1 $master $orient]
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus $status
  incr fill_back
}

proc ::fill_gap { y x0 x1 flavour orient } {
  set masters {}
  foreach name $::env(FILL_CELLS) {
    if {[string match *_$flavour $name]} {
      set master [$::db findMaster $name]
      lappend masters [list [$master getWidth] $master]
    }
  }
  set masters [lsort -integer -decreasing -index 0 $masters]
  set x $x0
  while {$x < $x1} {
    set placed 0
    foreach entry $masters {
      lassign $entry width master
      if {$x + $width > $x1} continue
      set inst [odb::dbInst_create $::block $master "ECO_FILLER_[incr ::eco_fill_count]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
      set placed 1
      break
    }
    if {!$placed} {
      error "eco: no fill fits [expr {$x1 - $x}] dbu at ($x, $y)"
    }
  }
}

set ::eco_fill_count 0
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [concat $lost $::removed_sites]]] {
  lassign $entry y x0 x1 master orient
  set flavour [string index [lindex [split $master _] end] 0]
  set flavour [dict get {L L R R S SL} $flavour]
  set gaps [list [list $x0 $x1]]
  foreach box $taken {
    lassign $box ax0 ay0 ax1 ay1
    if {$ay0 > $y || $ay1 <= $y} continue
    set next {}
    foreach gap $gaps {
      lassign $gap g0 g1
      if {$ax1 <= $g0 || $ax0 >= $g1} {
        lappend next $gap
        continue
      }
      if {$ax0 > $g0} {
        lappend next [list $g0 $ax0]
      }
      if {$ax1 < $g1} {
        lappend next [list $ax1 $g1]
      }
    }
    set gaps $next
  }
  foreach gap $gaps {
    ::fill_gap $y {*}$gap $flavour $orient
  }
}
set fill_lost [llength $lost]
global_connect
check_placement -verbose

# ROUTING
set touched [dict create]
foreach name $::touched_nets {
  dict set touched $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [::is_fill $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] 1
  }
}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 942 "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/5_5_eco_drc.rpt -verbose 1
::read_extraction $results/5_5_eco_after.spef

# No clock edge at SS may pass the limit once extracted.
lassign [::clock_sink_slew] slew slew_pin
puts $log [format "clock_slew_ss_ps %.1f at %s, start %.1f" $slew $slew_pin $start_slew]
if {$slew > $::env(ECO_CLOCK_SLEW_ROUTED_PS)} {
  close $log
  write_db $results/5_5_eco_failed.odb
  error [format "eco: clock edge at SS %.1f ps at %s, over %s ps" $slew $slew_pin $::env(ECO_CLOCK_SLEW_ROUTED_PS)]
}

# LOG
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match *FILLER_* [$inst getName]]} {
    incr added
  }
}
puts $log "cells_added $added"
puts $log "cells_removed [llength $::removed_sites]"
puts $log "fill_kept $fill_back"
puts $log "fill_removed $fill_lost"
puts $log "fill_added $::eco_fill_count"
puts $log "cells_moved $moved"
puts $log "cells_resized $resized"
puts $log "nets_routed_again [dict size $touched]"
close $log
::write_stage_summary $reports/5_5_eco_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/5_5_eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/5_5_eco_setup.rpt
write_db $results/6_1_fill.odb
