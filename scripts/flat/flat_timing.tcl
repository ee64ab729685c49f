source [file join [file dirname [info script]] flat_design.tcl]
set out [::flat_env FLAT_OUT]
set tag [::flat_env FLAT_TAG]
file mkdir $out

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the flat design's
# registers, so the tree counts as built before the SDC is read.
set ::clock_tree_built 1
read_sdc [::flat_file [::flat_env FLAT_SDC] SDC]
set_propagated_clock [all_clocks]

# SRAM DERATES
# The top's SDC gives every cell the same derate, but the SRAM views are
# typical only, so every SRAM instance of every level gets the partitions'
# wider cell derate here. FLAT_SKIP_SRAM_DERATE=1 leaves it out, for the
# test that the check fails without it.
lassign [::flat_env FLAT_SRAM_DERATE] sram_early sram_late
set srams [::flat_srams]
set sram_masters [get_lib_cells -of_objects $srams]
if { ![info exists ::env(FLAT_SKIP_SRAM_DERATE)] || $::env(FLAT_SKIP_SRAM_DERATE) ne "1" } {
  set_timing_derate -early -cell_delay $sram_early $sram_masters
  set_timing_derate -late -cell_delay $sram_late $sram_masters
}

proc ::rise_arrivals { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    ::flat_fail "no rising arrival from clk at [get_full_name $pin]"
  }
  list $early $late
}

# Each instance is measured on its first loaded clock-to-output arc. The
# timer keeps the arc delay without derates, so the derated delay between
# the arrivals at the clock pin and the output over that delay gives the
# factor in effect.
set sram_lines {}
set sram_derated 0
foreach inst $srams {
  set name [get_full_name $inst]
  set edge {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if { ![llength [get_nets -quiet -of_objects $pin]] } continue
    set edge [lindex [get_timing_edges -to $pin] 0]
    if { $edge ne "" } break
  }
  if { $edge eq "" } {
    ::flat_fail "no clock-to-output arc on a loaded output of SRAM $name"
  }
  lassign [::rise_arrivals [get_property $edge from_pin]] clock_early clock_late
  lassign [::rise_arrivals [get_property $edge to_pin]] output_early output_late
  set arc_late [get_property $edge delay_max_rise]
  set arc_early [get_property $edge delay_min_rise]
  if { $arc_late <= 0 || $arc_early <= 0 } {
    ::flat_fail "no arc delay from [get_full_name [get_property $edge from_pin]] on SRAM $name"
  }
  set early [expr { ($output_early - $clock_early) / $arc_early }]
  set late [expr { ($output_late - $clock_late) / $arc_late }]
  if { abs($early - $sram_early) <= 0.0005 && abs($late - $sram_late) <= 0.0005 } {
    incr sram_derated
  }
  lappend sram_lines [format "sram_derate %s %s %.4f %.4f" $name [get_property $inst ref_name] $early $late]
}

# PATHS
# The report must hold paths of both checks, or the run fails. The paths
# through the partition pins get a report of their own, because the worst
# paths of the chip lie inside the partitions and hide them.
set path_report $out/paths_$tag.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $path_report
report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $path_report
set handle [open $path_report]
set text [read $handle]
close $handle
foreach check {max min} {
  if { ![regexp "Path Type: $check" $text] } {
    ::flat_fail "no $check path in $path_report"
  }
}

set boundary_pins [get_pins [lmap inst $::flat_partitions { string cat $inst /* }]]
set boundary_report $out/boundary_$tag.rpt
report_checks -path_delay max -through $boundary_pins -group_path_count 10 -digits 1 \
  -format full_clock_expanded > $boundary_report
report_checks -path_delay min -through $boundary_pins -group_path_count 10 -digits 1 \
  -format full_clock_expanded >> $boundary_report
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -through $boundary_pins -group_path_count 1]
  if { ![llength $paths] } {
    ::flat_fail "no $check path through the partition pins"
  }
  set boundary_slack($check) [get_property [lindex $paths 0] slack]
}

# PARASITIC ANNOTATION
# The timer counts a driver as annotated as soon as one SPEF covers any part
# of its net, so a partition pin net that lost the partition's half is not
# reported. The wire capacitance of every partition pin net is written out,
# and the check holds it against the sum of the top's and the partition's
# D_NET.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  ::flat_fail "no parasitic annotation count"
}

proc ::net_figures { name } {
  with_output_to_variable text [list report_net -digits 5 $name]
  if { ![regexp {Number of loads: (\d+)} $text -> loads] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] } {
    ::flat_fail "no load count or wire capacitance for $name"
  }
  list $loads $wire
}

# Each driver is written with its cell, the loads on its net and the net.
set listing [open $out/annotation_$tag.txt w]
set kind {}
array set listed {unannotated 0 partial 0}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" } continue
  if { [regexp {^Found \d+ unannotated} $name] } {
    set kind unannotated
    continue
  }
  if { [regexp {^Found \d+ partially} $name] } {
    set kind partial
    continue
  }
  if { $kind eq "" } {
    ::flat_fail "unexpected line '$name' in the annotation report"
  }
  set driver [get_pins -quiet $name]
  set cell port
  if { [llength $driver] } {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
  } else {
    set driver [get_ports -quiet $name]
  }
  if { [llength $driver] != 1 } {
    ::flat_fail "driver '$name' of the annotation report is not one pin or port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if { [llength $net] } {
    lassign [::net_figures [get_full_name $net]] loads wire
    puts $listing "$kind $name $cell $loads [get_full_name $net]"
  } else {
    puts $listing "$kind $name $cell 0 -"
  }
  incr listed($kind)
}
if { $listed(unannotated) != $unannotated || $listed(partial) != $partial } {
  ::flat_fail "$listed(unannotated) and $listed(partial) drivers listed, $unannotated and $partial counted"
}

foreach inst $::flat_partitions {
  set module [get_property [get_cells $inst] ref_name]
  foreach pin [get_pins $inst/*] {
    set net [get_nets -quiet -of_objects $pin]
    set net [expr { [llength $net] ? [get_full_name $net] : "-" }]
    lassign [::net_figures [get_full_name $pin]] loads wire
    puts $listing "boundary [get_full_name $pin] $module $net $wire"
  }
}
close $listing

# SUMMARY
proc ::failing_ends { check } {
  llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

set summary [open $out/summary_$tag.txt w]
puts $summary "run $tag"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary "setup_failing_ends [::failing_ends max]"
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary "hold_failing_ends [::failing_ends min]"
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"
puts $summary [format "boundary_setup_wns_ps %.1f" $boundary_slack(max)]
puts $summary [format "boundary_hold_wns_ps %.1f" $boundary_slack(min)]
puts $summary "sram_instances [llength $srams]"
puts $summary "sram_derated_instances $sram_derated"
puts $summary [join $sram_lines \n]
close $summary
puts "flat: wrote $out/summary_$tag.txt"
