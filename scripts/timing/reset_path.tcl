proc ::reset_fail { message } {
  puts "reset_path: FAIL $message"
  exit 1
}

proc ::reset_env { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    ::reset_fail "no $name in the environment"
  }
  return $::env($name)
}

# DATABASE
# A sign-off layout (layout/final.odb) with its libraries, extraction and
# SDC gives the timed path. A database alone, such as a flow stage's, gives
# the chain of repeaters only.
set timed [expr { [info exists ::env(RESET_PATH_SPEF)] && $::env(RESET_PATH_SPEF) ne "" }]
if { $timed } {
  foreach lib [::reset_env RESET_PATH_LIBS] { read_liberty $lib }
}
read_db [::reset_env RESET_PATH_DB]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set capture {u_reset_sync.first_stage$_DFF_P_}

proc ::um { value } { format %.2f [expr { double($value) / $::dbu }] }

# The sum of the routed path segments, vias taken as points.
proc ::routed_length { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set length 0
  while { [$iterator getNextPath $path] } {
    set last [$path cget -point]
    while { [$iterator getNextShape $shape] } {
      set point [$shape cget -point]
      incr length [expr { abs([$point x] - [$last x]) + abs([$point y] - [$last y]) }]
      set last $point
    }
  }
  return $length
}

# CHAIN FROM THE PORT
set bterm [$block findBTerm rst_n]
if { $bterm eq "NULL" } {
  ::reset_fail "no port rst_n"
}
set box [$bterm getBBox]
puts "reset_path: port rst_n at ([::um [expr { ([$box xMin] + [$box xMax]) / 2 }]],\
  [::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]) um"
set net [$bterm getNet]
set total 0
set stages {}
while { 1 } {
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }]
  if { [llength $loads] != 1 } {
    ::reset_fail "net [$net getName] has [llength $loads] loads; the chain has one at every stage"
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  lassign [$inst getLocation] x y
  set length [::routed_length $net]
  incr total $length
  lappend stages [$inst getName]
  set routed [expr { [$net getWire] eq "NULL" ? "unrouted" : "routed [::um $length] um" }]
  puts [format "reset_path: net %-14s %-16s to %s/%s %s at (%s, %s) um" [$net getName] $routed \
    [$inst getName] [[$load getMTerm] getName] [[$inst getMaster] getName] [::um $x] [::um $y]]
  if { [$inst getName] eq $capture } {
    break
  }
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    ::reset_fail "[$inst getName] is neither a buffer nor the first stage"
  }
  set net [[$inst findITerm Y] getNet]
}
puts "reset_path: [expr { [llength $stages] - 1 }] buffers to the first stage,\
  [expr { $total ? "routed [::um $total] um" : "unrouted" }]"

if { !$timed } {
  exit 0
}

# TIMING
# The mode's SDC as sign-off reads it, with the sign-off variables set.
read_spef [::reset_env RESET_PATH_SPEF]
foreach {name value} [list SIGNOFF_CORNER [::reset_env RESET_PATH_CORNER] SIGNOFF_ROLE slow \
                        SIGNOFF_MODE [::reset_env RESET_PATH_MODE]] {
  set ::$name $value
  set ::env($name) $value
}
source [::reset_env RESET_PATH_HELPER]
set ::clock_tree_built 1
set here [pwd]
cd [::reset_env RESET_PATH_ROOT]
source constraints/lockhart_nlc/$::env(RESET_PATH_MODE).sdc
cd $here
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

report_checks -from [get_ports rst_n] -to [get_pins $capture/D] -path_delay max \
  -fields {fanout cap slew input_pin net} -digits 4

# The bound ignores clock latency, so the capture clock is reported beside it.
puts "reset_path: clock arrival at $capture/CLK [format %.1f [get_property [get_pins $capture/CLK] arrival_max_rise]] ps"
