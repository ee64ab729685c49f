# SPARE CELLS
# After global placement the core is cut into square bins of SPARE_PITCH_UM.
# Every bin that holds at least SPARE_MIN_CELLS logic cells gets one cluster
# of spares at the centre of its logic, so that the spares lie where a
# metal fix will need them. With a minimum of one cell no logic cell is
# further than two pitches from a cluster. The floorplan note derives the
# reach and the mix (Spare cells). Every input of a cluster is tied low by
# the cluster's own tie cell, outputs stay open, and spares and ties are
# kept from every repair. Detailed placement legalizes them, and
# placed_report.tcl then fixes them in place.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set min_cells $::env(SPARE_MIN_CELLS)

# Type, master and count of one cluster. The kit has no 2:1 mux, so an
# AND-OR of two pairs stands for it, with one of the inverters on the select.
set cluster {
  inv   INVx1_ASAP7_75t_R     2
  buf   BUFx2_ASAP7_75t_R     1
  nand2 NAND2x1_ASAP7_75t_R   2
  nor2  NOR2x1_ASAP7_75t_R    2
  nand4 NAND4xp75_ASAP7_75t_R 2
  nor4  NOR4xp75_ASAP7_75t_R  2
  ao21  AO21x1_ASAP7_75t_R    1
  oa21  OA21x2_ASAP7_75t_R    1
  xor2  XOR2x1_ASAP7_75t_R    1
  mux2  AO22x1_ASAP7_75t_R    1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {type name count} $cluster {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: no master $name"
  }
}

# LOGIC BY BIN
set core [$block getCoreArea]
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] cells sum_x sum_y
    dict set bins $key [list [incr cells] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  } else {
    dict set bins $key [list 1 $x $y]
  }
}

# CLUSTERS
set clusters 0
set spares 0
foreach key [lsort -dictionary [dict keys $bins]] {
  lassign [dict get $bins $key] cells sum_x sum_y
  if {$cells < $min_cells} continue
  set x [expr {$sum_x / $cells}]
  set y [expr {$sum_y / $cells}]
  set tie [odb::dbInst_create $block $tie_master "spare_tie_$clusters"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "spare_tie_net_$clusters"]
  [$tie findITerm L] connect $tie_net
  foreach {type name count} $cluster {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      set spare [odb::dbInst_create $block $master "spare_${type}_${clusters}_$index"]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setDoNotTouch 1
      incr spares
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr clusters
}
utl::info FLW 9301 "spares: $spares spare cells in $clusters clusters of [dict size $bins] bins at [expr {$pitch / double($dbu)}] um"

# METAL REVISION CELLS
# The tie-high and tie-low cell of each revision bit are put side by side,
# at the cell that drives the bit, so that a change of the bit is one short
# wire in metal.
set pairs 0
foreach low [$block getInsts] {
  if {![regexp {^(.*)u_low$} [$low getName] -> prefix]} continue
  set high [$block findInst "${prefix}u_high"]
  if {$high eq "NULL"} {
    error "spares: [$low getName] has no tie-high partner"
  }
  set used $low
  set other $high
  set high_net [[$high findITerm H] getNet]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    set used $high
    set other $low
  }
  lassign [$used getLocation] x y
  $other setOrient [$used getOrient]
  $other setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $other setPlacementStatus PLACED
  incr pairs
}
if {$pairs != $::env(METAL_REVISION_BITS)} {
  error "spares: $pairs metal revision pairs, expected $::env(METAL_REVISION_BITS)"
}
utl::info FLW 9302 "spares: $pairs metal revision pairs"
