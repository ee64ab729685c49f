# SLOT GEOMETRY
# Every position of the slot's floorplan follows from the die, the core, the
# partitions' masters and the channel settings of config.mk. The scripts
# that place or check against the floorplan source this file.
set ::top_block [ord::get_db_block]

proc ::um { dbu } {
  expr { $dbu / double([$::top_block getDbUnitsPerMicron]) }
}

proc ::master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 9230 "geometry: no master $name"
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

# PARTITIONS
# The adaptation partition stands on the core's southwest corner, mirrored
# so that its west-edge pins face the east strip. The slices stack above the
# link channel, band 0 lowest, with their west edges behind the band input
# column.
lassign [::master_size band_slice] ::slice_width ::slice_height
lassign [::master_size adaptation] ::adaptation_width ::adaptation_height
# Partition origins lie on a grid of whole rows and whole M4 tracks, so that
# placing a partition moves none of its pins onto a track.
set ::partition_grid 2.16
set ::adaptation_x $::core_lx
set ::adaptation_y [expr { $::partition_grid * ceil($::core_ly / $::partition_grid - 1e-6) }]
set ::adaptation_east [expr { $::adaptation_x + $::adaptation_width }]
set ::adaptation_north [expr { $::adaptation_y + $::adaptation_height }]
set ::slice_x [expr { $::core_lx + $::env(SLOT_WEST_COLUMN) }]
set ::slice_east [expr { $::slice_x + $::slice_width }]
set ::slice_pitch [expr { $::slice_height + $::env(SLOT_SLICE_CHANNEL) }]
set ::slice_floor [expr { $::adaptation_north + $::env(SLOT_LINK_CHANNEL) }]

proc ::slice_y { band } {
  expr { $::slice_floor + $band * $::slice_pitch }
}

foreach value [list $::adaptation_y $::slice_floor $::slice_pitch] {
  if { abs($value / $::partition_grid - round($value / $::partition_grid)) > 1e-6 } {
    utl::error FLW 9234 [format "geometry: %.3f um is off the %.2f um partition grid" $value $::partition_grid]
  }
}
set stack_top [expr { [::slice_y 3] + $::slice_height }]
if { abs($stack_top - $::core_uy) > 0.001 } {
  utl::error FLW 9231 [format "geometry: slices end at %.3f um, core top at %.3f um" $stack_top $::core_uy]
}
if { $::adaptation_east > $::core_ux || $::slice_east > $::core_ux } {
  utl::error FLW 9232 "geometry: a partition crosses the core's east edge"
}

# PINS OF A PLACED MASTER
# Span of the named ports' pins along one axis, in the slot's coordinates,
# for an instance at the given origin. A mirrored instance (MY) counts x
# from its east edge.
proc ::pin_span { master_name patterns axis origin { mirrored 0 } } {
  set master [[ord::get_db] findMaster $master_name]
  set width [::um [$master getWidth]]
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
        if { $axis eq "x" } {
          set offset [::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
          if { $mirrored } {
            set offset [expr { $width - $offset }]
          }
        } else {
          set offset [::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
        set value [expr { $origin + $offset }]
        set low [expr { $low eq "" ? $value : min($low, $value) }]
        set high [expr { $high eq "" ? $value : max($high, $value) }]
      }
    }
  }
  if { $low eq "" } {
    utl::error FLW 9233 "geometry: no pin of $master_name matches $patterns"
  }
  list $low $high
}
