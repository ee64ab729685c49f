# MACRO QUERIES
# Banks are found by master and ordered by instance path, so band b is the
# b-th name in dictionary order.
proc sram_instances { master count } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  if { [llength $names] != $count } {
    utl::error FLW 9001 "expected $count instances of $master, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

set core [[ord::get_db_block] getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# CAPTURE COLUMNS
# Three columns flush with the east and south core edges, each with a pin
# channel on its west side. Pins stay on the west edge, so only R0 is used.
set channel 10.0
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeram_256x128] residual_width residual_height

# Stacked banks stand five M4 tracks apart. Each bank has a pin 0.048 from
# its lower edge, and abutted, the wire to it came within M4 spacing of the
# bank below, which the router could not mend.
set bank_gap 0.24

set basis [sram_instances fakeram_256x64 4]
set residual [sram_instances fakeram_256x128 1]

set column_x3 [expr { $core_ux - $bank_width }]
set column_x2 [expr { $column_x3 - $channel - $bank_width }]
set column_x1 [expr { $column_x2 - $channel - $residual_width }]

place_macro -macro_name [lindex $residual 0] -location [list $column_x1 $core_ly] -orientation R0
place_macro -macro_name [lindex $basis 0] -location [list $column_x2 $core_ly] -orientation R0
place_macro -macro_name [lindex $basis 1] -location [list $column_x2 [expr { $core_ly + $bank_height + $bank_gap }]] -orientation R0
place_macro -macro_name [lindex $basis 2] -location [list $column_x3 $core_ly] -orientation R0
place_macro -macro_name [lindex $basis 3] -location [list $column_x3 [expr { $core_ly + $bank_height + $bank_gap }]] -orientation R0

# COEFFICIENT BANKS
# One column in the northwest corner of the core, band 0 at the
# bottom, between the register access pins on the north edge and the
# coefficient bus pins on the west edge. MY turns the pins east, towards the
# update and load logic.
set coef [sram_instances fakeram7_64x28 4]
lassign [master_size fakeram7_64x28] coef_width coef_height
# One M4 pitch below the core edge, because place_macro moves each bank onto
# the nearest M4 track and could push the top bank out of the core.
set core_uy [ord::dbu_to_microns [$core yMax]]
set coef_y [expr { $core_uy - 4 * $coef_height - 3 * $bank_gap - 0.048 }]
foreach name $coef {
  place_macro -macro_name $name -location [list $core_lx $coef_y] -orientation MY
  set coef_y [expr { $coef_y + $coef_height + $bank_gap }]
}

# The columns must leave room for the logic between them and the
# coefficient banks, and fit the core's height.
if { $column_x1 - $channel < $core_lx + $coef_width + 20.0 } {
  utl::error FLW 9005 [format "capture columns from x %.3f leave too little room east of the coefficient banks" $column_x1]
}
if { $core_ly + 2 * $bank_height + $bank_gap > $core_uy || $core_ly + $residual_height > $core_uy } {
  utl::error FLW 9006 "capture columns taller than the core"
}

foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
