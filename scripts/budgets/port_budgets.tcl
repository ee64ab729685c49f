source [file join [file dirname [info script]] .. flat flat_design.tcl]

proc ::budget_fail { message } {
  puts "budgets: FAIL $message"
  exit 1
}

set out [::flat_env BUDGET_OUT]

# CONSTRAINTS
# The sign-off SDC with its derates. The uncertainty is taken off, because
# the budgets charge it once, to the channel between the levels.
set ::clock_tree_built 1
read_sdc [::flat_file [::flat_env BUDGET_SDC] SDC]
set clock [get_clocks -quiet clk]
if { [llength $clock] != 1 } {
  ::budget_fail "no clock clk in [::flat_env BUDGET_SDC]"
}
set period [get_property $clock period]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Pessimism removal credits an output path with the clock path that its
# register shares with the reference pin, which differs by register. It is
# turned off, so the worst path to an output is also its latest arrival.
set sta_crpr_enabled 0

proc ::rise_latency { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    ::budget_fail "no rising clock arrival at [get_full_name $pin]"
  }
  expr { ($early + $late) / 2.0 }
}

# MEAN CLOCK ARRIVAL
# Every register clock pin and every SRAM clock pin, midway between early
# and late arrival, so the derates cancel. The SRAM pins are taken by name
# from their masters, because all_registers leaves out a clock pin without
# a clocked output arc (wclk of the deskew line).
set latencies {}
array set listed {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  lappend latencies [::rise_latency $pin]
  set listed([get_full_name $pin]) 1
}
if { ![llength $latencies] } {
  ::budget_fail "no register clocked by clk"
}

set memories {}
set sram_design_pins 0
foreach inst [::flat_srams] {
  lassign [::sram_clock_pins $inst] count pins
  incr sram_design_pins $count
  foreach pin $pins {
    set name [get_full_name $pin]
    lappend memories [list $name [get_property $inst ref_name]]
    if { ![info exists listed($name)] } {
      lappend latencies [::rise_latency $pin]
      set listed($name) 1
    }
  }
}

set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]

# PORTS OF THIS MODE
# BUDGET_PORTS and BUDGET_SKIP are glob patterns on the port names. The
# clock's own port has no budget.
set sources [lmap source [get_property $clock sources] { get_full_name $source }]
set skip [expr { [info exists ::env(BUDGET_SKIP)] ? $::env(BUDGET_SKIP) : "" }]
set ports {}
foreach port [get_ports [::flat_env BUDGET_PORTS]] {
  set name [get_full_name $port]
  set skipped [expr { $name in $sources }]
  foreach pattern $skip {
    set skipped [expr { $skipped || [string match $pattern $name] }]
  }
  if { !$skipped } {
    lappend ports $port
  }
}
if { ![llength $ports] } {
  ::budget_fail "no port matches [::flat_env BUDGET_PORTS]"
}

# PORT FIGURES
# An input gives the time that its worst path needs from the edge to the
# first register, setup included, and the earliest arrival after the mean
# clock that still meets hold. An output gives its latest and earliest
# arrival at the edge after the mean clock.
proc ::port_line { port direction check } {
  set name [get_full_name $port]
  if { $direction eq "input" } {
    set paths [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  }
  if { ![llength $paths] } {
    return "$direction $name $check - -"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  if { $direction eq "input" } {
    set point [lindex $points 0]
    set other [get_full_name [get_property $path endpoint]]
  } else {
    set point [lindex $points end]
    set other [get_full_name [get_property $path startpoint]]
  }
  if { [get_full_name [get_property $point pin]] ne $name } {
    ::budget_fail "the $check path of $name does not run through the port"
  }
  if { $direction eq "output" } {
    set figure [expr { [get_property $point arrival] - $::mean }]
  } elseif { $check eq "max" } {
    set figure [expr { $::period + $::mean - [get_property $point required] }]
  } else {
    set figure [expr { [get_property $point required] - $::mean }]
  }
  format "%s %s %s %.1f %s" $direction $name $check $figure $other
}

set lines {}
foreach port $ports {
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    ::budget_fail "port [get_full_name $port] is $direction"
  }
  foreach check {max min} {
    lappend lines [::port_line $port $direction $check]
  }
}

set listing [open $out.part w]
puts $listing "run [::flat_env FLAT_TOP] [::flat_env BUDGET_TAG]"
puts $listing [format "period_ps %.1f" $period]
puts $listing "clock_sinks [llength $latencies]"
puts $listing [format "mean_clock_ps %.1f" $mean]
puts $listing "sram_clock_pins $sram_design_pins"
foreach memory $memories {
  puts $listing "memory [join $memory]"
}
puts $listing [join $lines \n]
puts $listing "end"
close $listing
file rename -force $out.part $out
puts "budgets: wrote $out"
