source [file join [file dirname [info script]] geometry.tcl]

# PARTITION QUERIES
# Partitions are found by master and ordered by instance path, so band b is
# the b-th slice in dictionary order.
proc partition_instances { master count } {
  set names {}
  foreach inst [$::top_block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  if { [llength $names] != $count } {
    utl::error FLW 9002 "expected $count instances of $master, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

# place_macro snaps a block onto the routing tracks, 0.024 um at most here.
proc place_checked { name x y } {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set inst [$::top_block findInst $name]
  lassign [$inst getLocation] placed_x placed_y
  if { abs([::um $placed_x] - $x) > 0.05 || abs([::um $placed_y] - $y) > 0.05 } {
    utl::error FLW 9003 [format "%s placed at (%.3f, %.3f), planned (%.3f, %.3f)" \
      $name [::um $placed_x] [::um $placed_y] $x $y]
  }
}

# BAND SLICES
# Stacked in band order from the core's lower edge, band 0 at the bottom, with
# plain channels between them. The column of rows west of them takes the band
# inputs' port buffers. R0 keeps each slice's band input towards the die's west
# edge and its other ports towards the inner channel.
set band 0
foreach name [partition_instances band_slice 4] {
  place_checked $name $::slice_x [::slice_y $band]
  incr band
}

# ADAPTATION PARTITION
# In the south arm, on the south and east core edges, with its west edge on
# the notch's line.
place_checked [lindex [partition_instances adaptation 1] 0] $::adaptation_x $::adaptation_y

foreach inst [$::top_block getInsts] {
  if { [$inst isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
utl::info FLW 9004 [format "partitions placed: slices %.3f x %.3f um at x %.3f, adaptation at x %.3f, inner channel %.3f um" \
  $::slice_width $::slice_height $::slice_x $::adaptation_x $::inner_gap]
