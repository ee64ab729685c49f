# FUNCTIONAL ECO OF THE ROUTED TOP
# The start database takes the patch written by patch.py. Start cells are
# locked while the new cells are legalized into free sites, new registers
# join the scan chains and hang on clock leaves, and only the touched nets
# are routed again.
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

# Rise slew at a clock pin at SS and FF, from the least and the greatest of
# the corners that the timer reports.
proc ::clock_edges { pin } {
  with_output_to_variable text [list report_slews $pin]
  if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+)} $text -> fast slow]} {
    error "eco: no rising slew at [get_full_name $pin]"
  }
  list $slow $fast
}

proc ::worst_clock_edges { } {
  set worst {0 0}
  set ::worst_edge_pin ""
  foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
    lassign [::clock_edges $pin] slow fast
    if {$slow > [lindex $worst 0]} {
      set ::worst_edge_pin [get_full_name $pin]
    }
    set worst [list [expr {max([lindex $worst 0], $slow)}] [expr {max([lindex $worst 1], $fast)}]]
  }
  return $worst
}

lassign [::worst_clock_edges] start_edge_slow start_edge_fast
puts $log [format "start clock edge, extracted: %.1f ps at SS, %.1f ps at FF, worst at %s" $start_edge_slow $start_edge_fast $::worst_edge_pin]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Mean arrival at SS and FF of the register sinks of every ungated clock
# leaf, and of all of the top's registers.
set leaf_arrival [dict create]
set leaf_arrival_fast [dict create]
set leaf_places [dict create]
set leaf_sinks [dict create]
set register_arrivals {slow {} fast {}}
foreach scene {slow fast} {
  foreach sink [::clock_sink_latencies $scene] {
    lassign $sink pin latency
    set iterm [$block findITerm $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend register_arrivals $scene $latency
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {$scene eq "slow"} {
      dict lappend leaf_arrival [$net getName] $latency
      dict lappend leaf_places [$net getName] [[$iterm getInst] getLocation]
    } else {
      dict lappend leaf_arrival_fast [$net getName] $latency
    }
  }
}
proc ::mean { values } {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set start_mean [::mean [dict get $register_arrivals slow]]
set start_mean_fast [::mean [dict get $register_arrivals fast]]
set start_fast_min [tcl::mathfunc::min {*}[dict get $register_arrivals fast]]
set start_fast_max [tcl::mathfunc::max {*}[dict get $register_arrivals fast]]
set start_register_count [llength [dict get $register_arrivals slow]]
puts $log [format "start registers: %d, mean arrival %.1f ps at SS, %.1f ps at FF (%.1f to %.1f)" \
  $start_register_count $start_mean $start_mean_fast $start_fast_min $start_fast_max]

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
set start_most_sinks 0
dict for {name values} $leaf_arrival {
  dict set leaf_arrival $name [::mean $values]
  dict set leaf_arrival_fast $name [::mean [dict get $leaf_arrival_fast $name]]
  set sinks [expr {[llength [[$block findNet $name] getITerms]] - 1}]
  dict set leaf_sinks $name $sinks
  set start_most_sinks [expr {max($start_most_sinks, $sinks)}]
  set least 1e9
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach data_pin {D SI} {
      set data [$inst findITerm $data_pin]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $data_pin"] slack_min]
      if {$slack ne "" && $slack < $least} {
        set least $slack
      }
    }
  }
  dict set leaf_hold $name $least
}
puts $log "start tree: [dict size $leaf_arrival] ungated leaves, the largest with $start_most_sinks sinks"

# Parents whose leaves come within ECO_EDGE_GUARD_PS of the start tree's
# worst clock edge take no new leaf, since its input load would slow that
# edge further: one new leaf put the start's worst edge 0.2 ps past itself.
set crowded_parents [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [[$buffer getMaster] isBlock]} continue
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $start_edge_slow - $::env(ECO_EDGE_GUARD_PS)} {
    set input [[$buffer findITerm A] getNet]
    if {$input ne "NULL"} {
      dict set crowded_parents [$input getName] 1
      puts $log [format "parent %s takes no new leaf: %s reaches %.1f ps" [$input getName] [$net getName] $worst]
    }
  }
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
  lappend ::removed_cells $name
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
set ::removed_cells {}
set ::touched_nets {}
global_route -start_incremental
remove_fillers
source $::env(ECO_PATCH_TCL)

# SCAN FLOPS
# New registers become scan flops of the same drive and flavour, as the
# flow's scan swap makes every other register of the top. Each twin is made
# anew under the old name, since it has two pins more.
set scan_enable [$block findNet scan_en]
foreach name $eco_registers_added {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    error "eco: new register $name is a $master, which has no scan twin"
  }
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
}

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_insts $inst
  }
}
utl::info FLW 941 "eco: [llength $new_insts] cells from the patch, [llength $eco_registers_added] of them registers"
foreach inst $new_insts {
  puts $log "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $::removed_cells {
  puts $log "removed $name"
}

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

# New cells keep ECO_CELL_PADDING_SITES free on their right. Packed closer,
# the new cones left one or two M2 tracks over capacity in a global route of
# the whole top from scratch (one to three with two or three sites), in the crowded band beside the residual
# link's registers, where the answer multiplexers meet.
set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -right $::env(ECO_CELL_PADDING_SITES)
::lock_start
detailed_placement
::unlock_start

# SCAN CHAINS
# The top's own chains run from scan_in[20..23] to scan_out[20..23]. Each
# new scan flop joins the chain of its nearest chain flop, just ahead of
# it, so the ports, their order and every other hop stay. New flops that
# share a neighbour are chained in order of distance, the farthest first.
# The SE pin joins the neighbour's branch of the scan enable tree.
proc ::scan_next { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list through [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_lengths [dict create]
for {set port 20} {$port < 24} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set seen [dict create]
  while {$net ne "NULL"} {
    set next ""
    set frontier [list $net]
    while {$next eq "" && [llength $frontier]} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach item [::scan_next $current] {
        lassign $item kind object
        if {$kind eq "flop"} {
          set next $object
          break
        }
        lappend frontier $object
      }
    }
    if {$next eq ""} break
    dict set chain_of [$next getName] $port
    incr length
    set net [[$next findITerm QN] getNet]
  }
  dict set chain_lengths $port $length
}
puts $log "start chains: [lmap port [dict keys $chain_lengths] {format "%d of %d" $port [dict get $chain_lengths $port]}]"
if {[dict size $chain_of] == 0} {
  error "eco: no start flop traced on chains 20 to 23"
}

proc ::place_of { inst } {
  lassign [$inst getLocation] x y
  list $x $y
}

set neighbours [dict create]
foreach name $eco_registers_added {
  lassign [::place_of [$block findInst $name]] x y
  set best ""
  set best_distance 0
  dict for {other port} $chain_of {
    lassign [::place_of [$block findInst $other]] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  dict lappend neighbours $best [list $best_distance $name]
}
set added_per_chain [dict create]
dict for {neighbour members} $neighbours {
  set flop [$block findInst $neighbour]
  set scan_in [$flop findITerm SI]
  set head [$scan_in getNet]
  set enable [[$flop findITerm SE] getNet]
  $scan_in disconnect
  lappend ::touched_nets [$head getName]
  set previous $head
  foreach member [lsort -integer -decreasing -index 0 $members] {
    set inst [$block findInst [lindex $member 1]]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
    lappend ::touched_nets [$enable getName]
    puts $log [format "scan %s on chain %d before %s, %.1f um" [lindex $member 1] [dict get $chain_of $neighbour] \
      $neighbour [expr {[lindex $member 0] / double($dbu)}]]
    dict incr added_per_chain [dict get $chain_of $neighbour]
  }
  $scan_in connect $previous
}
dict for {port length} $chain_lengths {
  set added [expr {[dict exists $added_per_chain $port] ? [dict get $added_per_chain $port] : 0}]
  puts $log "scan chain $port: $length start flops, $added new, [expr {$length + $added}] in all"
}

# CLOCK LEAVES
# Every new register hangs on a new leaf buffer, so that no start leaf
# takes more sinks than the start tree's largest or a worse clock edge than
# its worst. The registers are cut into compact clusters of at most
# ECO_LEAF_SINKS, each grown from the westmost register left by its nearest
# neighbours. Each cluster's buffer copies the master of a start leaf whose
# registers arrive within the window of the start registers' mean at SS and
# FF and hold by the margin at FF, is driven from that leaf's parent net,
# and stands midway between that leaf's own buffer and the centre of its
# registers. At the centre, the new wires on the parents' nets made every
# start register under those taps up to 11 ps later at sign-off, and with
# them the mean that the port budgets refer to. Beside the model's buffer,
# the long leaf nets gave clock edges at FF past the start tree's worst.
# The buffer is at least ECO_LEAF_CELL, since a BUFx4 with sixteen spread
# registers gave a 38.2 ps edge, past the start tree's worst. Of the leaves
# with a sink within reach, the one that arrives nearest the aim is taken,
# so that the new leaves arrive together: hung on whatever leaf lay nearest, a clip
# counter's bits launched and captured 10 ps apart and missed setup. Each
# new buffer on a parent net delays it a little, so a parent that already
# drives a new leaf counts as ECO_PARENT_SHARE_PS further from the mean:
# seven new leaves on one tap had put the new registers 8 ps late. The aim
# lies ECO_CLOCK_AIM_PS from the start mean, so that the mean of all
# registers, which sign-off refers the port budgets to, does not rise.
set window $::env(ECO_CLOCK_WINDOW_PS)
set window_fast [expr {$window * $start_mean_fast / $start_mean}]
puts $log [format "clock window: %.1f +-%.1f ps at SS, %.1f +-%.1f ps at FF" $start_mean $window $start_mean_fast $window_fast]
set reach_dbu [expr {round($::env(ECO_LEAF_REACH_UM) * $dbu)}]

proc ::leaf_distance { leaf x y } {
  set distance ""
  foreach place [dict get $::leaf_places $leaf] {
    lassign $place lx ly
    set gap [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance eq "" || $gap < $distance} {
      set distance $gap
    }
  }
  return $distance
}

proc ::leaf_in_window { leaf } {
  upvar #0 leaf_arrival arrival leaf_arrival_fast arrival_fast leaf_hold hold reference_leaves reference
  expr {abs([dict get $arrival $leaf] - $::start_mean) <= $::window
    && abs([dict get $arrival_fast $leaf] - $::start_mean_fast) <= $::window_fast
    && [dict get $hold $leaf] >= $::env(ECO_LEAF_HOLD_PS)
    && $leaf ni $reference}
}

set left [lmap name $eco_registers_added {list $name {*}[[$block findInst $name] getLocation]}]
set clusters {}
while {[llength $left]} {
  set left [lsort -integer -index 1 $left]
  lassign [lindex $left 0] seed sx sy
  set ranked [lsort -integer -index 0 [lmap member $left {
    lassign $member name x y
    list [expr {abs($x - $sx) + abs($y - $sy)}] $member
  }]]
  set cluster [lmap entry [lrange $ranked 0 [expr {$::env(ECO_LEAF_SINKS) - 1}]] {lindex $entry 1}]
  lappend clusters $cluster
  set left [lmap entry [lrange $ranked $::env(ECO_LEAF_SINKS) end] {lindex $entry 1}]
}

set ::hung [dict create]
set new_leaves {}
set new_leaf_buffers {}
set leaf_count 0
set parents_used [dict create]
foreach part $clusters {
  set x [expr {round([::mean [lmap member $part {lindex $member 1}]])}]
  set y [expr {round([::mean [lmap member $part {lindex $member 2}]])}]
  set model ""
  set model_key ""
  dict for {leaf arrival} $leaf_arrival {
    if {![::leaf_in_window $leaf]} continue
    set distance [::leaf_distance $leaf $x $y]
    set parent_name [[[[[$block findNet $leaf] getFirstOutput] getInst] findITerm A] getNet]
    if {[dict exists $crowded_parents [$parent_name getName]]} continue
    set used [expr {[dict exists $parents_used [$parent_name getName]] ? [dict get $parents_used [$parent_name getName]] : 0}]
    set key [expr {$distance <= $reach_dbu ? abs($arrival - $start_mean - $::env(ECO_CLOCK_AIM_PS)) + $::env(ECO_PARENT_SHARE_PS) * $used : 1e6 + $distance}]
    if {$model eq "" || $key < $model_key} {
      set model $leaf
      set model_key $key
    }
  }
  if {$model eq ""} {
    close $log
    error "eco: no clock leaf in the window for [lindex $part 0 0]"
  }
  set model_buffer [[[$block findNet $model] getFirstOutput] getInst]
  set parent [[$model_buffer findITerm A] getNet]
  dict incr parents_used [$parent getName]
  set name "$::env(ECO_LEAF_BUFFER_PREFIX)$leaf_count"
  incr leaf_count
  set master [$model_buffer getMaster]
  if {[$master getWidth] < [[$db findMaster $::env(ECO_LEAF_CELL)] getWidth]} {
    set master [$db findMaster $::env(ECO_LEAF_CELL)]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lassign [$model_buffer getLocation] model_x model_y
  $buffer setLocation [expr {($model_x + $x) / 2}] [expr {($model_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  foreach member $part {
    [[$block findInst [lindex $member 0]] findITerm CLK] connect $net
    dict set ::hung [lindex $member 0] [$net getName]
  }
  lappend ::touched_nets [$parent getName] [$net getName]
  lappend new_leaves [$net getName]
  lappend new_leaf_buffers $name
  puts $log [format "new leaf %s (%s) on %s, modelled on %s (%.1f ps SS, %.1f ps FF), %d registers" $name \
    [$master getName] [$parent getName] $model [dict get $leaf_arrival $model] \
    [dict get $leaf_arrival_fast $model] [llength $part]]
}
set_placement_padding -instances $new_leaf_buffers -right $::env(ECO_CELL_PADDING_SITES)
::lock_start
detailed_placement
::unlock_start
foreach name $eco_registers_added {
  if {![dict exists $::hung $name]} {
    close $log
    error "eco: $name has no clock"
  }
}

# REPAIR
# Start cells keep their masters, and nets between start cells alone stay
# as they are, so the repairs work on the new logic. Its setup aim is the
# start's own worst slack at SS, so the patch sets no new worst path. The
# repair runs on placement estimates first and again once the new nets are
# routed and extracted: on estimates the clip counters' carry paths read up
# to 46 ps faster than extracted, and the first routed patch missed setup
# by 31 ps on them.
proc ::repair_new { aim first } {
  set kept_nets {}
  set kept_cells {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && ![::is_fill $inst]} {
      $inst setDoNotTouch 1
      lappend kept_cells [$inst getName]
    }
  }
  # Design repair once upsized a start inverter whose net the new scan
  # flops had loaded, so start cells are marked for the timer as well.
  set_dont_touch [get_cells $kept_cells]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::start [[$iterm getInst] getName]]} {
        set new 1
        break
      }
    }
    if {!$new} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  ::lock_start
  if {$first} {
    repair_design -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $aim -verbose
  }
  repair_timing -setup -setup_margin $aim -verbose
  detailed_placement
  ::unlock_start
  unset_dont_touch [get_cells $kept_cells]
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
}

# The repair trades area for slack at the rate that the design's own cells
# set. The patch is a few hundred cells in a top of seven thousand, so a
# period's worth of slack is allowed more of their area: at the default the
# repair on extraction stopped 9 ps short of the aim on the clip counters.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
estimate_parasitics -placement
set setup_aim [expr {max($::env(ECO_SETUP_MARGIN_PS), $start_setup + $::env(ECO_SETUP_MARGIN_PS))}]
utl::info FLW 943 [format "eco: setup aim %.1f ps" $setup_aim]
::repair_new $setup_aim 1

# ROUTING
# Nets of new cells and nets whose pins changed lose their wires and are
# routed again. Every other wire is noted first, so that the log can name
# the nets that detailed routing took up beside them.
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

proc ::wire_text { net } {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set text {}
  set count [$wire count]
  for {set index 0} {$index < $count} {incr index} {
    append text [$wire getOpcode $index] : [$wire getData $index] ,
  }
  return $text
}

proc ::route_again { names } {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/5_5_eco_drc.rpt -verbose 1
}

set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  dict set wires_before [$net getName] [::wire_text $net]
}
utl::info FLW 942 "eco: [dict size $touched] nets to route"
::route_again [dict keys $touched]
::read_extraction $results/5_5_eco_routed.spef

# REPAIR ON EXTRACTION
# Setup alone is repaired again. Hold repair on the routed top also padded
# endpoints that met hold narrowly, and resized a start cell in doing so.
# Cells that the second repair adds, resizes or moves have their nets
# routed again.
set before_repair [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  dict set before_repair [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
::repair_new $setup_aim 0
set again [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} continue
  if {[dict exists $before_repair $name] &&
      [dict get $before_repair $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  puts $log "repaired after routing $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set again [$net getName] 1
    dict set touched [$net getName] 1
  }
}
utl::info FLW 946 "eco: [dict size $again] nets to route after the repair on extraction"
::route_again [dict keys $again]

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

set taken_up {}
dict for {name text} $wires_before {
  if {[dict exists $touched $name]} continue
  if {[::wire_text [$block findNet $name]] ne $text} {
    lappend taken_up $name
  }
}
set routed_start 0
set nets_file [open $::env(ECO_NETS_FILE) w]
foreach name [lsort [dict keys $touched]] {
  set kind [expr {[dict exists $start_nets $name] ? "start" : "new"}]
  if {[$block findNet $name] eq "NULL"} {
    set kind removed
  }
  puts $log "routed $name ($kind net)"
  if {$kind eq "start"} {
    puts $nets_file $name
    incr routed_start
  }
}
foreach name [lsort $taken_up] {
  puts $log "taken up by detailed routing $name"
  puts $nets_file $name
}
close $nets_file
::read_extraction $results/5_5_eco_after.spef

# CLOCK AFTER ROUTING
# Every register, new or old, must arrive within the window at SS and FF,
# and no clock edge may be worse than the start tree's worst at either
# corner. The registers of the new leaves must hold by the floor at FF.
set failures 0
set new_arrivals {}
foreach scene {slow fast} {
  foreach sink [::clock_sink_latencies $scene] {
    lassign $sink pin latency
    set iterm [$block findITerm $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set name [[$iterm getInst] getName]
    if {$scene eq "slow"} {
      set outside [expr {abs($latency - $start_mean) > $window}]
      if {[dict exists $::hung $name]} {
        lappend new_arrivals $latency
      }
    } else {
      set outside [expr {abs($latency - $start_mean_fast) > $window_fast}]
    }
    if {$outside} {
      puts $log [format "CLOCK FAIL %s arrives at %.1f ps at %s" $name $latency $scene]
      incr failures
    }
  }
}
lassign [::worst_clock_edges] edge_slow edge_fast
puts $log [format "clock edge after the ECO: %.1f ps at SS, %.1f ps at FF, worst at %s" $edge_slow $edge_fast $::worst_edge_pin]

# The touched leaves are the new ones and the start leaves that share a
# parent with them. Leaves elsewhere change only by the coupling of new
# wires nearby (the start's worst edge moved by 0.1 ps so), which the log
# reports above.
set touched_parents [dict create]
foreach leaf $new_leaves {
  dict set touched_parents [[[[[$block findNet $leaf] getFirstOutput] getInst] findITerm A] getNet] getName] 1
}
set touched_leaves $new_leaves
dict for {leaf arrival} $leaf_arrival {
  set input [[[[$block findNet $leaf] getFirstOutput] getInst] findITerm A]
  if {[dict exists $touched_parents [[$input getNet] getName]]} {
    lappend touched_leaves $leaf
  }
}
foreach leaf $touched_leaves {
  set worst {0 0}
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [::clock_edges [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] slow fast
    set worst [list [expr {max([lindex $worst 0], $slow)}] [expr {max([lindex $worst 1], $fast)}]]
  }
  puts $log [format "touched leaf %s: clock edge %.1f ps SS, %.1f ps FF" $leaf {*}$worst]
  if {[lindex $worst 0] > $start_edge_slow || [lindex $worst 1] > $start_edge_fast} {
    puts $log [format "CLOCK FAIL edge of %s past the start's %.1f ps SS %.1f ps FF" $leaf $start_edge_slow $start_edge_fast]
    incr failures
  }
}
set least_leaf_hold 1e9
foreach leaf $new_leaves {
  set net [$block findNet $leaf]
  set least 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach data_pin {D SI} {
      set data [$inst findITerm $data_pin]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $data_pin"] slack_min]
      if {$slack ne "" && $slack < $least} {
        set least $slack
      }
    }
  }
  set worst_edge 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst_edge [expr {max($worst_edge, [lindex [::clock_edges [get_pins [[$iterm getInst] getName]/CLK]] 0])}]
  }
  puts $log [format "leaf %s: %d sinks, clock edge %.1f ps SS, hold %.1f ps" $leaf \
    [expr {[llength [$net getITerms]] - 1}] $worst_edge $least]
  set least_leaf_hold [expr {min($least_leaf_hold, $least)}]
  if {$least < $::env(ECO_HOLD_FLOOR_PS)} {
    puts $log [format "CLOCK FAIL hold on %s %.1f ps, under %s ps" $leaf $least $::env(ECO_HOLD_FLOOR_PS)]
    incr failures
  }
}
set registers_now [expr {$start_register_count + [llength $new_arrivals]}]
set mean_now [expr {($start_mean * $start_register_count + [tcl::mathop::+ {*}$new_arrivals]) / double($registers_now)}]

# LOG
set patch_names [dict create]
foreach inst $new_insts {
  dict set patch_names [$inst getName] 1
}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [string match *FILLER_* $name] || [dict exists $patch_names $name]} continue
  puts $log "added by the clock or the repair $name [[$inst getMaster] getName]"
}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match *FILLER_* [$inst getName]]} {
    incr added
  }
}
puts $log [format "clock of the new registers: mean %.1f ps at SS; mean of all registers %.1f ps, start %.1f ps" \
  [::mean $new_arrivals] $mean_now $start_mean]
puts $log [format "new leaves: least hold %.1f ps" $least_leaf_hold]
puts $log "cells_added $added"
puts $log "cells_removed [llength $::removed_sites]"
puts $log "fill_kept $fill_back"
puts $log "fill_removed $fill_lost"
puts $log "fill_added $::eco_fill_count"
puts $log "cells_moved $moved"
puts $log "cells_resized $resized"
puts $log "leaves_added [llength $new_leaves]"
puts $log "nets_routed [dict size $touched]"
puts $log "start_nets_routed $routed_start"
puts $log "start_nets_taken_up [llength $taken_up]"
close $log
::write_stage_summary $reports/5_5_eco_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/5_5_eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/5_5_eco_setup.rpt
if {$failures} {
  write_db $results/5_5_eco_failed.odb
  error "eco: $failures clock checks failed after routing, see $::env(ECO_LOG)"
}
write_db $results/6_1_fill.odb
