# CHIP ABSTRACT
foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
source [file join [file dirname [info script]] notch.tcl]
set notch_x $::notch_x
set notch_y $::notch_y
if { $notch_x <= 0 || $notch_x >= $width || $notch_y <= 0 || $notch_y >= $height } {
  utl::error FLW 9008 "notch corner $notch_x $notch_y is not inside the die $width x $height"
}

set closed $::env(ABSTRACT_LEF).closed
write_abstract_lef -bloat_occupied_layers $closed

# THE L
# The abstract closes every layer that the top uses over the whole rectangle,
# notch included. The notch belongs to the recombiner, so each of those
# rectangles is cut into the two arms of the L. Any other rectangle that
# reaches into the notch stops the run.
proc overlaps_notch { llx lly urx ury notch_x notch_y } {
  expr { $urx > $notch_x && $ury > $notch_y }
}

set in [open $closed]
set lines [split [read $in] \n]
close $in
set whole [format {^\s*RECT\s+0\s+0\s+%s\s+%s\s*;\s*$} $width $height]
set in_obs 0
set cut 0
set out_lines {}
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
  }
  if { $in_obs && [regexp $whole $line] } {
    lappend out_lines "     RECT  0 0 $notch_x $height ;"
    lappend out_lines "     RECT  $notch_x 0 $width $notch_y ;"
    incr cut
    continue
  }
  if { $in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> llx lly urx ury] } {
    if { [overlaps_notch $llx $lly $urx $ury $notch_x $notch_y] } {
      utl::error FLW 9005 "obstruction $llx $lly $urx $ury reaches into the notch"
    }
  }
  lappend out_lines $line
}
if { $cut == 0 } {
  utl::error FLW 9006 "no obstruction of the whole die found in $closed"
}
set out [open $::env(ABSTRACT_LEF) w]
puts -nonewline $out [join $out_lines \n]
close $out
file delete $closed
utl::info FLW 9007 "$cut layers cut to the L in $::env(ABSTRACT_LEF)"
