# OVERFLOW OF THE GLOBAL ROUTES
# The router keeps each gcell's capacity and usage in the database and
# updates them with every route, the repairs' incremental routes included.
# The usage holds the blocked tracks and the layer's reserve besides the
# routes, so a gcell is over by its usage less its capacity. Read after the
# stage's last route, the sum is the overflow that the router itself reports
# against the adjusted capacity. It goes to 5_1_grt_overflow.txt for the
# route gate, one line for each routing layer and a total.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || ![grt::have_routes]} {
  error "route_overflow: no global routes in the database"
}
set columns [llength [$grid getGridX]]
set lines [llength [$grid getGridY]]
if {$columns == 0 || $lines == 0} {
  error "route_overflow: the gcell grid is empty"
}

set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set figures {}
set total_tracks 0
set total_gcells 0
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    continue
  }
  set tracks 0
  set gcells 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $lines} {incr y} {
      set over [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      # A fraction of a track over still counts as a whole track, so that
      # no gcell over its capacity drops out of the sum.
      if {$over > 0} {
        set tracks [expr {$tracks + int(ceil($over))}]
        incr gcells
      }
    }
  }
  lappend figures [$layer getName] $tracks $gcells
  incr total_tracks $tracks
  incr total_gcells $gcells
}

set source "gcell capacity and usage in the database after the last route of the stage"
set summary [open $::env(RESULTS_DIR)/5_1_grt_overflow.txt w]
puts $summary "source $source"
foreach {name tracks gcells} $figures {
  puts $summary "layer $name overflow $tracks tracks on $gcells gcells"
}
puts $summary "total overflow $total_tracks tracks on $total_gcells gcells"
close $summary
utl::info FLW 923 "route_overflow: $total_tracks tracks over the adjusted capacity on $total_gcells gcells, from the $source"
