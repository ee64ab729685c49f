# METAL REVISION CELLS HELD
# The floorplan's tie repair would replace each revision cell by one new tie
# cell at every load, and dead logic removal would take the unused one of
# each pair, so both cells of every bit and their nets are kept from the
# first step of the layout on.
set pairs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {u_metal_revision.*u_(low|high)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr pairs
}
if {$pairs != 2 * $::env(METAL_REVISION_BITS)} {
  error "revision_hold: $pairs revision cells, expected [expr {2 * $::env(METAL_REVISION_BITS)}]"
}
utl::info FLW 9304 "revision_hold: $pairs revision cells held"
