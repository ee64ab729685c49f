proc ::slack_fail { message } {
  puts "eco_net_slack: FAIL $message"
  exit 1
}

proc ::slack_env { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    ::slack_fail "no $name in the environment"
  }
  return $::env($name)
}

proc ::slack_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    ::slack_fail "$path is missing or empty"
  }
  return $path
}

# INPUTS
set side [::slack_env ECO_SLACK_SIDE]
set check [::slack_env ECO_SLACK_CHECK]
if { $side ni {start eco} } {
  ::slack_fail "ECO_SLACK_SIDE is $side, not start or eco"
}
if { $check ni {setup hold} } {
  ::slack_fail "ECO_SLACK_CHECK is $check, not setup or hold"
}
set corner [dict get {setup ss hold ff} $check]
set out [::slack_env ECO_SLACK_OUT]
set libs [::slack_env ECO_SLACK_LIBS]
foreach path [concat $libs [list [::slack_env ECO_SLACK_DB] [::slack_env ECO_SLACK_SPEF] \
    [::slack_env ECO_SLACK_SDC] [::slack_env ECO_SLACK_NETS]]] {
  ::slack_file $path
}

set names {}
set handle [open $::env(ECO_SLACK_NETS)]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if { $name ne "" } {
    lappend names $name
  }
}
close $handle
if { ![llength $names] } {
  ::slack_fail "no nets in $::env(ECO_SLACK_NETS)"
}

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_SLACK_DB)

set block [ord::get_db_block]
set missing {}
foreach name $names {
  if { [$block findNet $name] eq "NULL" } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  ::slack_fail "[llength $missing] nets of the list are not in $::env(ECO_SLACK_DB): [lrange $missing 0 9]"
}

# CONSTRAINTS
# The port budgets count from this layout's own mean clock arrival at the
# loaded corner, so the tree counts as built before the constraints are read.
# The results' written SDC can't stand in for them, because its driving cells
# name the SS libraries, which an FF session does not load.
set ::clock_tree_built 1
source $::env(ECO_SLACK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(ECO_SLACK_SPEF)

# A listed net must carry its extracted wire, or its slack would compare
# nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found \d+ unannotated drivers} $annotation]
     || ![regexp {Found \d+ partially unannotated drivers} $annotation] } {
  ::slack_fail "no parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if { $pin ne "" && ![string match Found* $pin] } {
    dict set unannotated $pin 1
  }
}

# SLACK
# A net is timed at its drivers, the worst of them if it has more than one.
# The timer gives INF where no constrained path passes a pin.
set property [dict get {setup slack_max hold slack_min} $check]
set rows {}
set untimed 0
set worst ""
foreach name $names {
  set net [sta::db_net_to_sta [$block findNet $name]]
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] in {output bidirect tristate} } {
      lappend drivers $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if { [get_property $port direction] in {input bidirect} } {
      lappend drivers $port
    }
  }
  set slack ""
  foreach driver $drivers {
    if { [dict exists $unannotated [get_full_name $driver]] } {
      ::slack_fail "$name has no extracted parasitics at [get_full_name $driver] in $::env(ECO_SLACK_SPEF)"
    }
    set value [get_property $driver $property]
    if { ![string is double -strict $value] || abs($value) > 1e20 } continue
    if { $slack eq "" || $value < $slack } {
      set slack $value
    }
  }
  if { $slack eq "" } {
    incr untimed
    lappend rows "$name\tuntimed"
    continue
  }
  lappend rows [format "%s\t%.3f" $name $slack]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
}

# TABLE
# Written in one go under a temporary name, so that a session that stops
# early leaves no table.
set handle [open $out.part w]
puts $handle "# side $side, check $check, corner $corner"
puts $handle "net\tslack_ps"
puts $handle [join $rows \n]
close $handle
file rename -force $out.part $out
puts [format "eco_net_slack: %s %s at %s, %d nets, %d untimed, worst %s ps" $side $check \
  [string toupper $corner] [llength $names] $untimed [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
