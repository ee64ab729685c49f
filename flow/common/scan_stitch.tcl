# SCAN CHAINS
# The scan flops are cut into SCAN_CHAINS bands of equal count by height.
# Each band is run as a serpentine of an even number of stripes, from the
# east edge westwards and back, so that both ends of every chain lie near the
# scan ports on the east edge. Chain i runs from scan_in[i] to scan_out[i],
# with a buffer at each port. SDFHx* has only QN, so the data inverts at every
# stage; the chains are checked by shifting, not by value.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
# SCAN_FIRST_CHAIN numbers a level's chains from a later port than 0, where
# the lower ports belong to chains through other blocks.
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)] && $::env(SCAN_FIRST_CHAIN) ne ""} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}
set max_length $::env(SCAN_MAX_LENGTH)
set stripes_per_band 4
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# With SCAN_END_AT_OUTPUT set, each serpentine is turned so that it ends at
# the corner of its band nearest to its own scan_out pin, wherever the pins
# lie. The default keeps both ends at the east edge.
set end_at_output [expr {[info exists ::env(SCAN_END_AT_OUTPUT)] && $::env(SCAN_END_AT_OUTPUT) ne "" &&
                         $::env(SCAN_END_AT_OUTPUT) != 0}]

proc ::scan_centre { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take a net's driver away while it drives nothing else, back to the first
# cell that still has other loads.
proc ::scan_remove_dead_driver { net } {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} return
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} return
    set net [lindex $inputs 0]
  }
}

proc ::scan_port_buffer { block master name location input output } {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [::scan_centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan_stitch: no scan flops"
}
if {$flop_count > $chain_count * $max_length} {
  error "scan_stitch: $flop_count flops do not fit $chain_count chains of $max_length"
}

set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set per_chain [expr {int(ceil($flop_count / double($chain_count)))}]

# CHAINS
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set port [expr {$first_chain + $chain}]
  if {![llength $band]} {
    error "scan_stitch: chain $port is empty"
  }
  set bottom [lindex $band 0 2]
  set top [lindex $band end 2]
  set stripe_height [expr {max(1, ($top - $bottom + 1) / double($stripes_per_band))}]

  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no ports for chain $port"
  }

  # Stripe order and the direction of the last stripe.
  set stripes {}
  for {set stripe 0} {$stripe < $stripes_per_band} {incr stripe} {
    lappend stripes $stripe
  }
  set last_direction "-increasing"
  if {$end_at_output} {
    lassign [$scan_out getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "scan_stitch: scan_out\[$port\] has no placed pin"
    }
    if {abs($pin_y - $bottom) < abs($pin_y - $top)} {
      set stripes [lreverse $stripes]
    }
    set west [tcl::mathfunc::min {*}[lmap flop $band {lindex $flop 1}]]
    set east [tcl::mathfunc::max {*}[lmap flop $band {lindex $flop 1}]]
    if {abs($pin_x - $west) < abs($pin_x - $east)} {
      set last_direction "-decreasing"
    }
  }
  set order {}
  set position 0
  foreach stripe $stripes {
    set members [lmap flop $band {
      set index [expr {min($stripes_per_band - 1, int(([lindex $flop 2] - $bottom) / $stripe_height))}]
      if {$index != $stripe} continue
      set flop
    }]
    set direction $last_direction
    if {($stripes_per_band - 1 - $position) % 2} {
      set direction [expr {$last_direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    lappend order {*}[lsort -integer $direction -index 1 $members]
    incr position
  }

  # Scan input port, through a buffer, to the first flop.
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $in_net
  }
  set first [lindex $order 0 0]
  set previous [odb::dbNet_create $block "scan_chain${port}_head"]
  ::scan_port_buffer $block $port_buffer "scan_in_buffer_$port" [$first getLocation] $in_net $previous

  # Flop to flop.
  set wire 0
  set last_place [lrange [lindex $order 0] 1 2]
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
    set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    set last_place [list $x $y]
  }

  # Last flop, through a buffer, to the scan output port. The port's old
  # driver, a tie cell from synthesis, goes.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    ::scan_remove_dead_driver $old_net
  }
  set out_name "scan_out\[$port\]"
  if {[$block findNet $out_name] ne "NULL"} {
    append out_name _port
  }
  set out_net [odb::dbNet_create $block $out_name]
  $scan_out connect $out_net
  set last [lindex $order end 0]
  ::scan_port_buffer $block $port_buffer "scan_out_buffer_$port" [$last getLocation] $previous $out_net

  set dbu [$block getDbUnitsPerMicron]
  puts $report [format "chain %d flops %d first %s last %s wire_um %.0f" $port [llength $order] \
    [$first getName] [$last getName] [expr {$wire / double($dbu)}]]
}
close $report
utl::info FLW 902 "scan_stitch: $flop_count flops in $chain_count chains"
