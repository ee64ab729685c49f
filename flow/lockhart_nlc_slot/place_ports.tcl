source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# PORT BUFFERS
# Every port that meets logic or a partition pin gets a buffer next to its
# pin, except clk, which the trunk's root takes. The band inputs' buffers
# stand in the column of rows between the west edge and the slices.
set block [ord::get_db_block]
set core [$block getCoreArea]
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
  insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $name]]] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  # Later repair can take out a buffer whose only load is one register, as
  # it did to rst_n's on the L top, so every port buffer is kept.
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr buffered
}
utl::info FLW 9221 "place_ports: $buffered port buffers"

# SPARE CELLS
# After the port buffers, which are logic that a metal fix may reach too.
source [file join [file dirname [info script]] .. common spares.tcl]
