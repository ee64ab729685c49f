# TOP GEOMETRY
# Every position of the top's floorplan follows from the die, the core's
# rows, the partitions' masters and the strip settings of config.mk. The
# scripts that place or check against the floorplan source this file.
set ::top_block [ord::get_db_block]

proc ::um { dbu } {
  expr { $dbu / double([$::top_block getDbUnitsPerMicron]) }
}

proc ::master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 9130 "geometry: no master $name"
  }
  list [::um [$master getWidth]] [::um [$master getHeight]]
}

set die [$::top_block getDieArea]
set core [$::top_block getCoreArea]
set ::die_ux [::um [$die xMax]]
set ::die_uy [::um [$die yMax]]
set ::core_lx [::um [$core xMin]]
set ::core_ly [::um [$core yMin]]
set ::core_ux [::um [$core xMax]]
set ::core_uy [::um [$core yMax]]
set ::margin [expr { $::core_lx - [::um [$die xMin]] }]

source [file join [file dirname [info script]] notch.tcl]
set south_top $::south_top

# PARTITIONS
lassign [::master_size band_slice] ::slice_width ::slice_height
lassign [::master_size adaptation] ::adaptation_width ::adaptation_height
set ::slice_x [expr { $::core_lx + $::env(TOP_WEST_COLUMN) }]
set ::slice_pitch [expr { $::slice_height + $::env(TOP_SLICE_CHANNEL) }]
set ::slice_east [expr { $::slice_x + $::slice_width }]
set ::adaptation_x [expr { $::core_ux - $::adaptation_width }]
set ::adaptation_y $::core_ly

proc ::slice_y { band } {
  expr { $::core_ly + $band * $::slice_pitch }
}

# The slices fill the west arm, the adaptation partition's west edge lies on
# the notch's line, and the gap between them is the inner channel.
set stack_top [expr { [::slice_y 3] + $::slice_height }]
if { $stack_top > $::core_uy + 0.001 || $::core_uy - $stack_top > 0.271 } {
  utl::error FLW 9132 [format "geometry: slices end at %.3f um, core top at %.3f um" $stack_top $::core_uy]
}
if { abs($::adaptation_x - $::notch_x) > 0.001 } {
  utl::error FLW 9133 [format "geometry: adaptation west edge %.3f um, notch line %.3f um" \
    $::adaptation_x $::notch_x]
}
set ::inner_gap [expr { $::adaptation_x - $::slice_east }]
if { abs($::inner_gap - $::env(TOP_INNER_CHANNEL)) > 0.001 } {
  utl::error FLW 9134 [format "geometry: inner channel %.3f um, config %s um" $::inner_gap $::env(TOP_INNER_CHANNEL)]
}
if { $::adaptation_y + $::adaptation_height > $south_top } {
  utl::error FLW 9135 "geometry: the adaptation partition rises into the notch"
}

# PINS OF A PLACED MASTER
# Span of the named ports' pins along one axis, in the top's coordinates,
# for an R0 instance at the given origin.
proc ::pin_span { master_name patterns axis origin } {
  set master [[ord::get_db] findMaster $master_name]
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set hit 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set hit 1
      }
    }
    if { !$hit } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set center [expr { $axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2 }]
        set value [expr { $origin + [::um $center] }]
        set low [expr { $low eq "" ? $value : min($low, $value) }]
        set high [expr { $high eq "" ? $value : max($high, $value) }]
      }
    }
  }
  if { $low eq "" } {
    utl::error FLW 9136 "geometry: no pin of $master_name matches $patterns"
  }
  list $low $high
}
