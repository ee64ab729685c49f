# NOTCH
# The core is an L. Rows that reach the core's east edge end at the top of
# the south arm, and rows above it end on the notch's upright line. Rows may
# already be cut around the partitions, so the longest row above the south
# arm gives that line. The notch lies the core's margin outside both.
set notch_block [ord::get_db_block]
set notch_dbu [expr { double([$notch_block getDbUnitsPerMicron]) }]
set notch_core [$notch_block getCoreArea]
set notch_margin [expr { ([$notch_core xMin] - [[$notch_block getDieArea] xMin]) / $notch_dbu }]
set notch_core_ux [expr { [$notch_core xMax] / $notch_dbu }]
set south_top 0.0
foreach row [$notch_block getRows] {
  set box [$row getBBox]
  if { [$box xMax] / $notch_dbu >= $notch_core_ux - 0.001 } {
    set south_top [expr { max($south_top, [$box yMax] / $notch_dbu) }]
  }
}
set row_end 0.0
foreach row [$notch_block getRows] {
  set box [$row getBBox]
  if { [$box yMin] / $notch_dbu >= $south_top - 0.001 } {
    set row_end [expr { max($row_end, [$box xMax] / $notch_dbu) }]
  }
}
if { $south_top == 0.0 || $row_end == 0.0 || $row_end >= $notch_core_ux - 0.001 } {
  utl::error FLW 9131 "the core has no notch"
}
set ::notch_x [expr { $row_end + $notch_margin }]
set ::notch_y [expr { $south_top + $notch_margin }]
set ::south_top $south_top
