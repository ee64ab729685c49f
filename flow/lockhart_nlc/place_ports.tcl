source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# PORT BUFFERS
# Every port that meets logic or a partition pin gets a buffer next to its
# pin, except clk, which the trunk's root takes. The band inputs' buffers
# stand in the column of rows between the west edge and the slices.
set block [ord::get_db_block]
set core [$block getCoreArea]
source [file join [file dirname [info script]] geometry.tcl]
set notch_x [ord::microns_to_dbu $::notch_x]
set notch_y [ord::microns_to_dbu $::notch_y]
set row_gap [ord::microns_to_dbu 1.35]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || $name eq "clk" || [$net isSpecial] } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { set iterm }]
  if { [llength $loads] == 1 } {
    set master [[[lindex $loads 0] getInst] getMaster]
    if { ![$master isBlock] && [string match BUF* [$master getName]] } {
      continue
    }
  }
  set box [$bterm getBBox]
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax]) }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax]) }]
  # A notch pin's buffer goes to the first row of the arm below or beside it.
  if { $x >= $notch_x && $y >= $notch_y - $row_gap } {
    set y [expr { $notch_y - $row_gap }]
  } elseif { $x >= $notch_x - $row_gap && $y >= $notch_y } {
    set x [expr { $notch_x - $row_gap }]
  }
  insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $name]]] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  # Later repair took out the buffer of rst_n, whose only load is the reset
  # synchronizer, so every port buffer is kept from removal and resizing.
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr buffered
}
utl::info FLW 9121 "place_ports: $buffered port buffers"

# SPARE CELLS
# After the port buffers, which are logic that a metal fix may reach too.
source [file join [file dirname [info script]] .. common spares.tcl]
