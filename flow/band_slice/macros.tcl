# DESKEW LINE
# The line sits on the core's west edge, centred in height. Its pins lie on
# the LEF's west edge, so it is mirrored about the y axis (MY) to face them
# east, towards the logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
if {[llength $macros] != 1} {
  error "macros.tcl: expected one macro in band_slice, found [llength $macros]"
}
set line [lindex $macros 0]
set master [$line getMaster]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[$master getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set x $core_left
set y [expr {$core_bottom + ($core_top - $core_bottom - $height) / 2}]
place_macro -macro_name [$line getName] -location [list $x $y] -orientation MY
