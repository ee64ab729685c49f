# NOTCH
# The recombiner sits in the notch. No row enters it, since the core is the
# L alone; every layer is closed there for routing, and a hard blockage keeps
# repair and legalization out.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [ord::microns_to_dbu 155.52]
set notch_y [ord::microns_to_dbu 151.74]
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
foreach layer [[$block getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
  }
}
