# NOTCH
# The recombiner sits in the notch. No row enters it, since the core is the
# L alone; every layer is closed there for routing, and a hard blockage keeps
# repair and legalization out.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [ord::microns_to_dbu $::notch_x]
set notch_y [ord::microns_to_dbu $::notch_y]
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]

# The notch pins end on the notch's line, so each layer's obstruction stands
# 0.1 um back from the edge that its own wires end against: horizontal layers
# from the upright edge, where the M4 pins are, and upright layers from the
# level edge, where the M5 pins are. Flush with the line, every notch pin was
# a short and an end-of-line fault against the obstruction.
set pullback [ord::microns_to_dbu 0.1]
foreach layer [[$block getTech] getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  if { [$layer getDirection] eq "HORIZONTAL" } {
    odb::dbObstruction_create $block $layer [expr { $notch_x + $pullback }] $notch_y [$die xMax] [$die yMax]
  } else {
    odb::dbObstruction_create $block $layer $notch_x [expr { $notch_y + $pullback }] [$die xMax] [$die yMax]
  }
}
