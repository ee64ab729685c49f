# START DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(ECO_LOG) w]
set bands 4
set count_bits 16

proc ::inst_centre { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::centroid { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [::inst_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc ::find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no instance $name"
  }
  return $inst
}

# SPARE SELECTION
# A spare is free while its output drives no net. The nearest free spare of
# the type to the given point is taken.
set ::taken [dict create]

proc ::take_spare { type x y } {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "spare_${type}_*" $name] || [dict exists $::taken $name]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] ne "NULL"} continue
    lassign [::inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal ECO: no free spare of type $type"
  }
  dict set ::taken [$best getName] 1
  return $best
}

# CONNECTIONS
# Every touched net is kept for routing. Spares and their ties are held
# from the repairs, so the hold is lifted around each change.
set ::touched [dict create]
set ::used {}

proc ::touch { net } {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc ::reconnect { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    ::touch $old
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  ::touch $net
  $inst setDoNotTouch $held
}

proc ::new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  ::touch $net
  return $net
}

proc ::use_spare { spare connections output_net } {
  set inputs {}
  foreach {pin net} $connections {
    ::reconnect [$spare findITerm $pin] $net
    lappend inputs "$pin=[$net getName]"
  }
  ::reconnect [$spare findITerm Y] $output_net
  lassign [::inst_centre $spare] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend ::used [list [$spare getName] [[$spare getMaster] getName] [$output_net getName] \
    $inputs [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# SATURATING COUNTERS
# The flag register of band b stops taking a clamped pair once the count
# will be 0xFFFF in the next cycle, the patched RTL's form of the saturation:
#
#   group_full[g] = NOR4 of the count QN outputs of bits 1-4, 5-8, 9-12
#                   and 13-15 (the last NOR4's fourth input stays tied)
#   not_full      = NAND4 of the four group_full nets   (not all of 15:1)
#   room          = AO21 of count[0] QN and flag QN, or not_full
#   flag D        = OA21 of the flag's old D net (both A pins) and room
#
# The count's own logic is not touched. Gated at the flag's output instead,
# the enable entered the head of the counter's carry chain and missed setup
# by 259.5 ps at SS.
set groups {{1 2 3 4} {5 6 7 8} {9 10 11 12} {13 14 15}}
for {set band 0} {$band < $bands} {incr band} {
  set flag [::find_inst "clip_flag\\\[$band\\\]\$_SDFF_PP0_"]
  set flag_q [[$flag findITerm QN] getNet]
  set flag_d_pin [$flag findITerm D]
  set flag_d [$flag_d_pin getNet]
  set registers {}
  set count_nets {}
  for {set bit 0} {$bit < $count_bits} {incr bit} {
    set index [expr {$band * $count_bits + $bit}]
    set register [::find_inst "clip_count\\\[$index\\\]\$_SDFFE_PP0P_"]
    lappend registers $register
    lappend count_nets [[$register findITerm QN] getNet]
  }

  set group_nets {}
  set group_spares {}
  set group 0
  foreach bits $groups {
    set members [lmap bit $bits {lindex $registers $bit}]
    set spare [::take_spare nor4 {*}[::centroid $members]]
    set net [::new_net "eco_clip_band${band}_group${group}_full"]
    set connections {}
    foreach bit $bits pin {A B C D} {
      if {$bit ne ""} {
        lappend connections $pin [lindex $count_nets $bit]
      }
    }
    ::use_spare $spare $connections $net
    lappend group_nets $net
    lappend group_spares $spare
    incr group
  }

  set join [::take_spare nand4 {*}[::centroid $group_spares]]
  set not_full [::new_net "eco_clip_band${band}_not_full"]
  ::use_spare $join [list A [lindex $group_nets 0] B [lindex $group_nets 1] C [lindex $group_nets 2] \
    D [lindex $group_nets 3]] $not_full

  set room_gate [::take_spare ao21 {*}[::centroid [list $flag [lindex $registers 0]]]]
  set room [::new_net "eco_clip_band${band}_room"]
  ::use_spare $room_gate [list A1 [lindex $count_nets 0] A2 $flag_q B $not_full] $room

  set flag_gate [::take_spare oa21 {*}[::inst_centre $flag]]
  set flag_next [::new_net "eco_clip_band${band}_flag_next"]
  ::use_spare $flag_gate [list A1 $flag_d A2 $flag_d B $room] $flag_next
  ::reconnect $flag_d_pin $flag_next
  puts $log [format "band %d: clip_flag D from %s through %s on %s" $band [$flag_d getName] \
    [$flag_gate getName] [$flag_next getName]]
}

# METAL REVISION
# Bit 0 moves from the tie-low cell to the tie-high cell beside it.
set low [::find_inst "u_metal_revision.g_bit\\\[0\\\].u_low"]
set high [::find_inst "u_metal_revision.g_bit\\\[0\\\].u_high"]
set low_net [[$low findITerm L] getNet]
set high_net [[$high findITerm H] getNet]
if {$high_net eq "NULL"} {
  set high_net [::new_net "eco_metal_revision_0"]
  ::reconnect [$high findITerm H] $high_net
}
set revision_loads [lmap iterm [$low_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
foreach iterm $revision_loads {
  ::reconnect $iterm $high_net
}
puts $log [format "revision bit 0: %d loads from %s (%s) to %s (%s)" [llength $revision_loads] \
  [$low getName] [$low_net getName] [$high getName] [$high_net getName]]

# SPARES TAKEN
puts $log "spares taken: [llength $::used]"
foreach entry $::used {
  lassign $entry name master output inputs x y
  puts $log [format "  %-22s %-22s at (%.2f, %.2f) um drives %-32s from %s" $name $master $x $y $output [join $inputs " "]]
}

# NETS TO ROUTE
# The changed nets lose their wires here. They are routed in a session of
# their own (eco_route.tcl), where every other net is held as special
# wiring: routed in this database, the router also moved the wires of two
# neighbouring nets on M5 to M7.
set touched_names [lsort [dict keys $::touched]]
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $log "nets routed again: [llength $touched_names]"
foreach name $touched_names {
  puts $log "  $name"
}
close $log

set names [open $::env(ECO_NETS_FILE) w]
puts $names [join $touched_names \n]
close $names
write_def $::env(RESULTS_DIR)/5_5_eco_patched.def
