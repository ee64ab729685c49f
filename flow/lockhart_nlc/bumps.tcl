# BUMPS
# One bump of each rail every 30 um along its own M9 straps, the VSS bumps
# half a pitch above the VDD ones, none over the notch. The list is sign-off's
# power.sources: the grid is fed at these points alone.
set block [ord::get_db_block]
set notch_x [ord::microns_to_dbu 155.52]
set notch_y [ord::microns_to_dbu 151.74]
set pitch [ord::microns_to_dbu 30.0]
set first [dict create VDD [ord::microns_to_dbu 15.0] VSS [ord::microns_to_dbu 30.0]]

set lines [list "\[power\]"]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      for { set y [dict get $first $name] } { $y < [$box yMax] } { incr y $pitch } {
        if { $y <= [$box yMin] || ($x >= $notch_x && $y >= $notch_y) } {
          continue
        }
        lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 9003 "no bump lies on an M9 strap of $name"
  }
  lappend lines "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 9004 "[llength $points] bumps on $name"
}

set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out [join $lines \n]
close $out
