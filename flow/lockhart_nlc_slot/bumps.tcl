# BUMPS
# One bump of each rail on each of its M9 straps every 30 um, on a crossing
# with its own M8 strap. The VDD rows start at y 6.08
# and the VSS rows at 21.08, so a VSS bump stands 15 um above and 4 um
# beside its VDD neighbour. On the crossing a bump's current goes straight
# down the via stack, not along the thin M9 strap. The list is sign-off's
# power.sources: the grid is fed at these points alone.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set bump_pitch [ord::microns_to_dbu 30.0]
set bump_start [dict create VDD [ord::microns_to_dbu 6.08] VSS [ord::microns_to_dbu 21.08]]

proc ::strap_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set lines [list "\[power\]"]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rows [lsort -integer -unique [lmap box [::strap_boxes $net M8] {
    expr { ([$box yMin] + [$box yMax]) / 2 }
  }]]
  set bump_rows {}
  foreach y $rows {
    if { ($y - [dict get $bump_start $name]) % $bump_pitch == 0 } {
      lappend bump_rows $y
    }
  }
  set points {}
  foreach box [::strap_boxes $net M9] {
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach y $bump_rows {
      if { $y <= [$box yMin] || $y >= [$box yMax] } {
        continue
      }
      lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 9205 "no bump lies on an M9 strap of $name"
  }
  lappend lines "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 9206 "[llength $points] bumps on $name"
}

set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out [join $lines \n]
close $out
