# DENSE CELLS
# The correlators' AO332, OA332, AO333 and OA333 cells have eight or nine
# inputs in a few sites. Packed side by side they left single M2 gcell
# edges over capacity after global routing, so each keeps one free site on
# either side when the rows are legalized.
set dense {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(AO|OA)33[23]x} [$master getName]] } {
      lappend dense [$master getName]
    }
  }
}
if { ![llength $dense] } {
  utl::error FLW 9141 "padding: no AO332, OA332, AO333 or OA333 master in the libraries"
}
set_placement_padding -masters $dense -left 1 -right 1
utl::info FLW 9142 "padding: [llength $dense] dense masters keep a free site on each side"
