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

# PATHS
# The report must hold paths of both checks, or the run fails.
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

# SUMMARY
proc ::failing_ends { check } {
  llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  ::flat_fail "no parasitic annotation count"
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
close $summary
puts "flat: wrote $out/summary_$tag.txt"
