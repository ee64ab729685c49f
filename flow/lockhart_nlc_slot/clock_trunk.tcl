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
# The trunk climbs the middle of the east strip from the root at the south
# clk pin and then the east column, with one node halfway between the
# adaptation partition's clk pin and slice 0's, and one level with each
# slice's clk pin, so that no trunk wire is much longer than 80 um.
source [file join [file dirname [info script]] geometry.tcl]
set spine_x [expr { ($::adaptation_east + $::core_ux) / 2.0 }]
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
  utl::error FLW 9209 "clock_trunk: no register captures a top input port"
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
  } elseif { [dict exists $input_pins $name] } {
    set zone input_link
  } elseif { $y < $::slice_floor - $::env(SLOT_LINK_CHANNEL) / 2.0 } {
    set zone link
  } else {
    set band [expr { int(($y - $::slice_floor + $::env(SLOT_SLICE_CHANNEL) / 2.0) / $::slice_pitch) }]
    set zone "column[expr { min(3, max(0, $band)) }]"
  }
  dict lappend zone_pins $zone [list $name $x $y]
}
if { [llength $partition_pins] != 5 } {
  utl::error FLW 9201 "clock_trunk: [llength $partition_pins] partition clock pins on clk, expected 5"
}
if { ![dict size $zone_pins] } {
  utl::error FLW 9207 "clock_trunk: no register clock pin in the top"
}

# TRUNK NODES
set node_y [dict create]
foreach entry $partition_pins {
  lassign $entry inst pin location
  lassign $location x y
  if { [string match u_slice* $inst] } {
    dict set node_y [string range $inst end end] $y
  } else {
    set adaptation_pin_y $y
  }
}
dict set node_y strip [expr { ($adaptation_pin_y + [dict get $node_y 0]) / 2.0 }]
set node_order {strip 0 1 2 3}
set node_loads [dict create]
foreach node $node_order {
  dict set node_loads $node {}
}

proc ::nearest_node { x y } {
  upvar 1 node_y node_y spine_x spine_x
  set best ""
  set best_distance 0.0
  dict for {node level} $node_y {
    set distance [expr { abs($spine_x - $x) + abs($level - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# PARTITION TAPS
# Each partition's clk pin gets a tap buffer of its own beside the pin, so
# that its latency can be set apart from the rest.
foreach entry $partition_pins {
  lassign $entry inst pin location
  lassign $location x y
  if { [string match u_slice* $inst] } {
    set node [string range $inst end end]
  } else {
    set node strip
  }
  set tap [::clock_buffer $pin $::env(CLOCK_TAP_CELL) clock_tap_$inst [list [expr { $x + 2.0 }] $y]]
  dict lappend node_loads $node $tap/A
  lappend ::clock_partition_taps [list $tap $pin]
}

# LEAF TAPS
# The top's own registers are gathered by zone, and each zone's tap stands
# at the middle of its registers and hangs on the nearest trunk node. The
# tree builder makes the leaves below it. Registers behind the clock gates
# get a tap of their own, so that they are padded for the gate's delay.
dict for {zone entries} $zone_pins {
  set pins [lmap entry $entries { lindex $entry 0 }]
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set location [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
    [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  set tap [::clock_buffer $pins $::env(CLOCK_TAP_CELL) clock_tap_$zone $location]
  dict lappend node_loads [::nearest_node {*}$location] $tap/A
  lappend ::clock_taps $tap
}

# Built from the north end down, so each node also drives the one above it.
set above {}
set ::clock_nodes {}
foreach node [lreverse $node_order] {
  set loads [concat [dict get $node_loads $node] $above]
  set cell [::clock_buffer $loads $::env(CLOCK_TRUNK_CELL) clock_node_$node \
    [list $spine_x [dict get $node_y $node]]]
  set above [list $cell/A]
  lappend ::clock_nodes $cell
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
utl::info FLW 9208 "clock_trunk: [llength $::clock_taps] leaf taps, [llength $::clock_partition_taps] partition taps, [llength $leaf_nets] leaf nets for the tree builder"
