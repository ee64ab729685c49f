# CLOCK WIRE ESTIMATE
# Clock wires are estimated with M5's resistance, not the platform's clock
# wire figure of about 51 ohm/um.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc ::microns { dbu } {
  expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }
}

proc ::pin_center { iterm } {
  set box [$iterm getBBox]
  list [::microns [$box xCenter]] [::microns [$box yCenter]]
}

# The trunk's own nets are marked as clock nets. Left as signal nets, they
# took the signal wire estimate, which put the north end of the trunk 35 ps
# later than extraction did.
proc ::mark_clock_nets { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [string match clock_* [$net getName]] } {
      $net setSigType CLOCK
    }
  }
  [[[ord::get_db_block] findBTerm clk] getNet] setSigType CLOCK
}

# Inserts one clock buffer in front of the given load pins and returns its
# instance name.
proc ::clock_buffer { loads cell name location } {
  set inst [insert_buffer -load_pins [get_pins $loads] -buffer_cell $cell \
    -buffer_name $name -net_name $name -location $location]
  get_full_name $inst
}

# TRUNK GEOMETRY
# The trunk climbs the middle of the inner channel. Its nodes face the four
# slices' clk pins, and the link strip's taps hang on the node of slice 2,
# which lies just above the strip.
source [file join [file dirname [info script]] geometry.tcl]
set spine_x [expr { ($::slice_east + $::adaptation_x) / 2.0 }]
set link_floor [expr { $::adaptation_y + $::adaptation_height }]
set ::clock_taps {}
set ::clock_partition_taps {}

# INPUT REGISTERS
# Registers that capture a top input port through its port buffer and the
# reset gate get a tap of their own, padded to an earlier target. Their hold
# against the port's zero minimum delay then needs no chain of hold buffers,
# and their setup keeps the 400 ps that the port's budget leaves.
proc ::input_registers { } {
  set found [dict create]
  foreach bterm [$::top_block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [regexp {^(clk|rst_n|scan_)} [$bterm getName]] } {
      continue
    }
    set nets [list [$bterm getNet]]
    for { set depth 0 } { $depth < 3 && [llength $nets] } { incr depth } {
      set next {}
      foreach net $nets {
        if { $net eq "NULL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if { [$master isBlock] } {
            continue
          }
          if { [$inst findITerm CLK] ne "NULL" } {
            if { [[$iterm getMTerm] getName] eq "D" } {
              dict set found "[$inst getName]/CLK" 1
            }
            continue
          }
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}
set input_pins [::input_registers]
if { ![dict size $input_pins] } {
  utl::error FLW 9104 "clock_trunk: no register captures a top input port"
}

set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set zone_pins [dict create]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if { [[$inst getMaster] isBlock] } {
    lappend partition_pins [list [$inst getName] $name [::pin_center $iterm]]
    continue
  }
  lassign [::pin_center $iterm] x y
  if { [$inst findITerm GCLK] ne "NULL" } {
    set zone gated
  } elseif { $x >= $::adaptation_x && $y >= $link_floor } {
    set zone [expr { [dict exists $input_pins $name] ? "input" : "link" }]
  } else {
    set band [expr { int(($y - $::core_ly + $::env(TOP_SLICE_CHANNEL) / 2.0) / $::slice_pitch) }]
    set zone "inner[expr { min(3, max(0, $band)) }]"
  }
  dict lappend zone_pins $zone [list $name $x $y]
}
if { [llength $partition_pins] != 5 } {
  utl::error FLW 9101 "clock_trunk: [llength $partition_pins] partition clock pins on clk, expected 5"
}
foreach zone {inner0 inner1 inner2 inner3 link input} {
  if { ![dict exists $zone_pins $zone] } {
    utl::error FLW 9102 "clock_trunk: no register clock pin in zone $zone"
  }
}

# The link strip's registers split at their median x, east and west, so
# each tap drives half the strip.
foreach zone {link input} {
  set entries [lsort -real -index 1 [dict get $zone_pins $zone]]
  set half [expr { [llength $entries] / 2 }]
  dict set zone_pins ${zone}_west [lrange $entries 0 [expr { $half - 1 }]]
  dict set zone_pins ${zone}_east [lrange $entries $half end]
  dict unset zone_pins $zone
}

# PARTITION TAPS
# Each partition's clk pin gets a tap buffer of its own in the inner strip,
# level with the pin, so that its latency can be set apart from the rest.
set node_loads [dict create 0 {} 1 {} 2 {} 3 {}]
set node_y [dict create]
foreach entry $partition_pins {
  lassign $entry inst pin location
  lassign $location x y
  if { [string match u_slice* $inst] } {
    set band [string range $inst end end]
    set tap [::clock_buffer $pin $::env(CLOCK_TAP_CELL) clock_tap_$inst [list [expr { $x + 2.0 }] $y]]
    dict set node_y $band $y
  } else {
    set band 0
    set tap [::clock_buffer $pin $::env(CLOCK_TAP_CELL) clock_tap_$inst [list [expr { $x - 2.0 }] $y]]
  }
  dict lappend node_loads $band $tap/A
  lappend ::clock_partition_taps [list $tap $pin]
}

# LEAF TAPS
# The top's own registers are gathered by zone. Each zone's tap drives the
# leaf tree that the tree builder makes below it. A tap in the inner strip
# stands on the trunk, a tap in the link strip at the middle of its
# registers. The clock gates, which stand by the trunk node of slice 2, get
# a tap of their own, so that their registers are padded for the gate's
# delay.
dict for {zone entries} $zone_pins {
  set pins [lmap entry $entries { lindex $entry 0 }]
  if { [string match inner* $zone] } {
    set band [string index $zone end]
    set location [list $spine_x [dict get $node_y $band]]
  } else {
    set band 2
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set location [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
      [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  }
  set tap [::clock_buffer $pins $::env(CLOCK_TAP_CELL) clock_tap_$zone $location]
  dict lappend node_loads $band $tap/A
  lappend ::clock_taps $tap
}

# TRUNK NODES
# Built from the north end down, so each node also drives the one above it.
set above {}
set ::clock_nodes {}
foreach band {3 2 1 0} {
  set loads [concat [dict get $node_loads $band] $above]
  set node [::clock_buffer $loads $::env(CLOCK_TRUNK_CELL) clock_node$band \
    [list $spine_x [dict get $node_y $band]]]
  set above [list $node/A]
  lappend ::clock_nodes $node
}

# ROOT
# One buffer beside the pin, so the port drives a single short wire.
set port_box [[$block findBTerm clk] getBBox]
set root [get_full_name [insert_buffer -net [get_full_name [get_nets -of_objects [get_ports clk]]] \
  -buffer_cell $::env(CLOCK_TRUNK_CELL) -buffer_name clock_root -net_name clock_root \
  -location [list [::microns [$port_box xCenter]] 3.0]]]
set ::clock_root $root

# LEAF TREES
# The tree builder works on the leaf nets alone, so it leaves the trunk as it
# stands. The clock gates' outputs are listed too, or their registers would
# get no tree.
set leaf_nets {}
foreach tap $::clock_taps {
  lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins $tap/Y]]]
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated ne "NULL" && [$gated getNet] ne "NULL" } {
    lappend leaf_nets [[$gated getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
::mark_clock_nets
utl::info FLW 9103 "clock_trunk: [llength $::clock_taps] leaf taps, [llength $::clock_partition_taps] partition taps, [llength $leaf_nets] leaf nets for the tree builder"
