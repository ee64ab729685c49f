proc ::handoff_fail { message } {
  puts "handoff: FAIL $message"
  exit 1
}

proc ::handoff_env { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    ::handoff_fail "no $name in the environment"
  }
  return $::env($name)
}

set folder [file normalize [::handoff_env HANDOFF_DIR]]
set level [::handoff_env HANDOFF_LEVEL]
set corner [::handoff_env HANDOFF_CORNER]
set mode [::handoff_env HANDOFF_MODE]
set out [::handoff_env HANDOFF_SLACKS]

# SHIPPED FILES
# Everything of the level comes from the hand-off folder, looked for before
# anything is read. The kit's own Liberty comes from outside it.
proc ::shipped { name } {
  set path [file join $::folder $name]
  if { ![file isfile $path] || [file size $path] == 0 } {
    ::handoff_fail "$name is missing or empty in $::folder"
  }
  return $path
}

set netlist [::shipped $level/$level.v]
set spef [::shipped $level/${level}_$corner.spef]
set sdc [::shipped $level/sdc/${level}_${mode}_$corner.sdc]
set views [lmap name [expr { [info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "" }] { ::shipped $name }]
foreach lib [::handoff_env HANDOFF_LIBS] {
  if { ![file isfile $lib] } {
    ::handoff_fail "kit Liberty $lib is missing"
  }
}

# DESIGN
foreach lib [concat [::handoff_env HANDOFF_LIBS] $views] {
  read_liberty $lib
}
read_verilog $netlist
if { ![link_design $level] } {
  ::handoff_fail "$level does not link"
}
read_spef $spef

# CONSTRAINTS
# While the SDC is read, a file that it opens or sources must lie in the
# folder, and it may not read designs, libraries or parasitics at all.
proc ::inside { path } {
  set path [file normalize $path]
  expr { [string first $::folder/ $path] == 0 }
}

set barred {}
foreach command {exec load cd read_liberty read_verilog read_spef read_sdc read_sdf read_db read_lef read_def} {
  if { [llength [info commands ::$command]] } {
    lappend barred $command
  }
}
set guarded [concat source open $barred]
foreach command $guarded {
  rename ::$command ::handoff_real_$command
}
proc ::source { args } {
  if { ![::inside [lindex $args end]] } {
    ::handoff_fail "the SDC sources [lindex $args end], outside the hand-off folder"
  }
  uplevel 1 [list ::handoff_real_source {*}$args]
}
proc ::open { args } {
  if { ![::inside [lindex $args 0]] } {
    ::handoff_fail "the SDC opens [lindex $args 0], outside the hand-off folder"
  }
  ::handoff_real_open {*}$args
}
foreach command $barred {
  proc ::$command { args } "::handoff_fail \"the SDC calls $command \$args\""
}

set failed [catch { ::handoff_real_read_sdc $sdc } message]

foreach command $guarded {
  rename ::$command {}
  rename ::handoff_real_$command ::$command
}
if { $failed } {
  ::handoff_fail "read_sdc $sdc: $message"
}

# CLOCK ARRIVALS
# The tree's sinks give the mean arrival of this corner, and the SDC's own
# reference pin is listed apart, in case it is no sink.
source [file join [file dirname [info script]] sinks.tcl]

set sinks [::clock_sinks]
set reference ""
set arrivals {}
if { [info exists ::outside] && [set at [lsearch -exact $::outside -reference_pin]] >= 0 } {
  set pin [lindex $::outside [expr { $at + 1 }]]
  set reference [get_full_name $pin]
  lappend arrivals [list $reference {*}[::clock_arrival $pin]]
}

# PORTS AND WORST PATHS
# One path to every end point, as sign-off lists them, so that the worst
# slack of a port is found the same way on both sides.
set listing [open $out.part w]
puts $listing "run $level $mode $corner"
if { $reference ne "" } {
  puts $listing "reference $reference"
}
foreach sink $sinks {
  puts $listing "sink [join $sink]"
}
foreach arrival $arrivals {
  puts $listing "arrival [join $arrival]"
}
foreach port [get_ports *] {
  puts $listing "port [get_full_name $port] [get_property $port direction]"
}
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $listing [format "slack %s %s %.6f %s" $check $endpoint [expr { [$end slack] * 1e9 }] $startpoint]
  }
  puts $listing "paths $check [llength $ends]"
}
puts $listing "end"
close $listing
file rename -force $out.part $out
puts "handoff: wrote $out"
