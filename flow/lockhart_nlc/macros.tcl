# PARTITION QUERIES
# Partitions are found by master and ordered by instance path, so band b is
# the b-th slice in dictionary order.
proc partition_instances { master count } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  if { [llength $names] != $count } {
    utl::error FLW 9002 "expected $count instances of $master, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]

# BAND SLICES
# Stacked in band order 4.32 um inside the west core edge, band 0 at the
# bottom, with 4 um channels. Beside the 2 um row halo that leaves a column
# of rows 2.32 um wide between the band input pins and the slices, where the
# band inputs' port buffers stand. R0 keeps each slice's band input towards
# the die's west edge and its other ports towards the inner strip.
set slice_height [ord::dbu_to_microns [[[ord::get_db] findMaster band_slice] getHeight]]
set slice_x [expr { $core_lx + 4.32 }]
set slice_y $core_ly
foreach name [partition_instances band_slice 4] {
  place_macro -macro_name $name -location [list $slice_x $slice_y] -orientation R0
  set slice_y [expr { $slice_y + $slice_height + 4.0 }]
}

# ADAPTATION PARTITION
# In the south arm, on the south and east core edges, with its west edge on
# the notch's line.
set adaptation_width [ord::dbu_to_microns [[[ord::get_db] findMaster adaptation] getWidth]]
set adaptation [partition_instances adaptation 1]
place_macro -macro_name [lindex $adaptation 0] \
  -location [list [expr { $core_ux - $adaptation_width }] $core_ly] -orientation R0

foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
