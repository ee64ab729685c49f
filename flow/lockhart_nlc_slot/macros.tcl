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
    utl::error FLW 9202 "expected $count instances of $master, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc place_checked { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$::top_block findInst $name]
  set box [$inst getBBox]
  if { abs([::um [$box xMin]] - $x) > 0.05 || abs([::um [$box yMin]] - $y) > 0.05 \
    || [$inst getOrient] ne $orientation } {
    utl::error FLW 9203 [format "%s placed at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" \
      $name [::um [$box xMin]] [::um [$box yMin]] [$inst getOrient] $x $y $orientation]
  }
}

# BAND SLICES
# R0 keeps each slice's band input on the die's west edge and every other
# port towards the east column.
set band 0
foreach name [partition_instances band_slice 4] {
  place_checked $name $::slice_x [::slice_y $band] R0
  incr band
}

# ADAPTATION PARTITION
# Mirrored about its upright axis, so that its clock, scan and band 0 and 1
# pins face the east strip, and its band 2 and 3 pins lie at the east end of
# its north edge, below the east column.
place_checked [lindex [partition_instances adaptation 1] 0] $::adaptation_x $::adaptation_y MY

foreach inst [$::top_block getInsts] {
  if { [$inst isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
utl::info FLW 9204 [format "partitions placed: slices %.3f x %.3f um from y %.3f, adaptation %.3f x %.3f um, east column %.3f um" \
  $::slice_width $::slice_height $::slice_floor $::adaptation_width $::adaptation_height \
  [expr { $::core_ux - $::slice_east }]]
