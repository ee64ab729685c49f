# SPARES HELD
# Spares, their ties and the metal revision cells keep their legalized
# places through the tree, the repairs and the routed ECO.

# Each revision bit's two cells must stand side by side in one row.
# Detailed placement may have pulled them apart, so the pair is put into
# the nearest free stretch of the row of the cell in use.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc ::revision_pair_fits { row_insts pair x y width height } {
  foreach inst $row_insts {
    if {[lsearch -exact $pair $inst] >= 0} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

foreach low [$block getInsts] {
  if {![regexp {^(.*u_metal_revision.*)u_low$} [$low getName] -> prefix]} continue
  set high [$block findInst "${prefix}u_high"]
  set used $low
  set other $high
  set high_net [[$high findITerm H] getNet]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    set used $high
    set other $low
  }
  set box [$used getBBox]
  set y [$box yMin]
  set height [$box dy]
  set width [expr {[$box dx] + [[$other getBBox] dx]}]
  set core [$block getCoreArea]
  set row_insts {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < $y + $height && [$inst_box yMax] > $y} {
      lappend row_insts $inst
    }
  }
  set placed 0
  for {set step 0} {$step < 400 && !$placed} {incr step} {
    foreach side {1 -1} {
      set x [expr {[$box xMin] + $side * $step * $site_width}]
      if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
      if {[::revision_pair_fits $row_insts [list $used $other] $x $y $width $height]} {
        $used setLocation $x $y
        $other setOrient [$used getOrient]
        $other setLocation [expr {$x + [$box dx]}] $y
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "spares: no room beside [$used getName] for [$other getName]"
  }
}

foreach low [$block getInsts] {
  if {![regexp {^(.*u_metal_revision.*)u_low$} [$low getName] -> prefix]} continue
  set high [$block findInst "${prefix}u_high"]
  set low_box [$low getBBox]
  set high_box [$high getBBox]
  if {[$low_box yMin] != [$high_box yMin]
      || ([$low_box xMax] != [$high_box xMin] && [$high_box xMax] != [$low_box xMin])} {
    error "spares: [$low getName] and [$high getName] are not side by side"
  }
}

set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [regexp {u_metal_revision.*u_(low|high)$} $name]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 9303 "spares: $held cells held in place"
