# PIN CHANNELS
# Soft blockages keep global placement out of the channels in front of the
# capture columns, so they stay free for the SRAM pins' wires and the hold
# buffers that repair puts at the inputs.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![$inst isBlock] || [[$inst getMaster] getName] eq "fakeram7_64x28" } {
    continue
  }
  set box [$inst getBBox]
  set width [ord::microns_to_dbu 10.0]
  set blockage [odb::dbBlockage_create $block \
    [expr { [$box xMin] - $width }] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}
