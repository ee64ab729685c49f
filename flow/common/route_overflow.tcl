# OVERFLOW AFTER THE REPAIRS
# The repairs after global routing route their changes again, so the
# router's first congestion report is not the last word. Each incremental
# route writes a report of the edges still over the adjusted capacity, and
# none where there are none, so the last one gives the overflow. It goes to
# 5_1_grt_overflow.txt, which the route gate reads.
set last $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set tracks 0
set edges 0
if {[file exists $last]} {
  set file [open $last]
  set text [read $file]
  close $file
  set entries [regexp -all {violation type} $text]
  foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $count
    incr edges
  }
  if {$edges != $entries} {
    error "route_overflow: $last has $entries entries, $edges with a congestion figure"
  }
}
set summary [open $::env(RESULTS_DIR)/5_1_grt_overflow.txt w]
puts $summary "overflow $tracks tracks on $edges edges, from [file tail $last]"
close $summary
utl::info FLW 923 "route_overflow: $tracks tracks over the adjusted capacity on $edges edges after the repairs"
