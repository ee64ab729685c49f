set failures 0
set report_lines {}

proc note { text } {
  global report_lines
  lappend report_lines $text
  puts $text
}

proc verdict { name ok detail } {
  global failures
  if {$ok} {
    note "PASS $name: $detail"
  } else {
    note "FAIL $name: $detail"
    incr failures
  }
}

proc setting { name } {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: $name is not set"
  }
  return $::env($name)
}

proc write_report {} {
  global report_lines failures
  lappend report_lines [expr {$failures ? "FAIL ($failures)" : "PASS"}]
  set out [open [setting REPORT] w]
  puts $out [join $report_lines \n]
  close $out
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# An edge of the die that a box touches, or "inside".
proc edge_of { box die } {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc is_scan_flop { inst } {
  string match SDFH* [[$inst getMaster] getName]
}

# Cells that pass a chain on unchanged or inverted: buffers and inverters.
proc is_repeater { inst } {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}

# Scan-data loads reachable from a net through repeaters: SI pins of scan
# flops and scan output ports. Functional loads are left aside.
proc chain_loads { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

if {[catch {
  # DESIGN
  foreach lef [setting LEFS] {
    read_lef $lef
  }
  read_def [setting DEF]
  source [setting TARGETS]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  # PLACEMENT
  set unplaced 0
  set cell_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
  }
  verdict placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

  # UTILIZATION
  lassign [dict get $targets utilization] low high
  set utilization [expr {100.0 * $cell_area / $core_area}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 core, target %s to %s%%" $utilization $core_area $low $high]

  # MACROS: COUNT, ORIENTATION, PIN SIDE AND KEEP-OUT
  # A target gives a master's orientation, pin side and, where there is more
  # than one instance, the instance count.
  set expected [dict get $targets macros]
  set expected_count 0
  set found {}
  foreach macro $macros {
    dict incr found [[$macro getMaster] getName]
  }
  set wrong_counts {}
  dict for {master target} $expected {
    set count [expr {[llength $target] > 2 ? [lindex $target 2] : 1}]
    incr expected_count $count
    set placed [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$placed != $count} {
      lappend wrong_counts "$master $placed of $count"
    }
  }
  verdict macro_count [expr {[llength $macros] == $expected_count && ![llength $wrong_counts]}] \
    "[llength $macros] macros, $expected_count expected [join $wrong_counts {, }]"
  set halo_dbu [expr {round([dict get $targets macro_halo] * [$block getDbUnitsPerMicron])}]
  foreach macro $macros {
    set name [$macro getName]
    set master [[$macro getMaster] getName]
    if {![dict exists $expected $master]} {
      verdict macro:$name 0 "$master is not among the targets"
      continue
    }
    lassign [dict get $expected $master] orient pin_side
    verdict orientation:$name [expr {[$macro getOrient] eq $orient}] "[$macro getOrient], target $orient"

    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict in_core:$name $inside "macro inside the core"

    set sides {}
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      dict incr sides [edge_of $pin $box]
    }
    verdict pin_side:$name [expr {[dict keys $sides] eq [list $pin_side]}] \
      "signal pins by edge: $sides, target $pin_side"

    set near 0
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
    foreach inst [$block getInsts] {
      if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > [$keep_out xMin] && [$cell xMin] < [$keep_out xMax] &&
          [$cell yMax] > [$keep_out yMin] && [$cell yMin] < [$keep_out yMax]} {
        incr near
      }
    }
    verdict keep_out:$name [expr {$near == 0}] \
      "$near cells within [dict get $targets macro_halo] um of the macro"
  }

  # PINS BY INTERFACE
  set sides [dict get $targets pin_sides]
  set max_layer [dict get $targets max_routing_layer]
  set max_level [[[$block getTech] findLayer $max_layer] getRoutingLevel]
  set misplaced {}
  set too_high {}
  set unmatched {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern target} $sides {
      if {[string match $pattern $name]} {
        set side $target
        break
      }
    }
    if {$side eq ""} {
      lappend unmatched $name
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[edge_of $shape $die] ne $side} {
          lappend misplaced "$name ([edge_of $shape $die])"
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
          lappend too_high $name
        }
      }
    }
    if {![llength [$bterm getBPins]]} {
      lappend misplaced "$name (no pin)"
    }
  }
  verdict pin_interfaces [expr {![llength $unmatched]}] "ports without a target: [lrange $unmatched 0 9]"
  verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] off their edge [lrange $misplaced 0 9]"
  verdict pin_layers [expr {![llength $too_high]}] "[llength $too_high] above $max_layer"

  # ROUTING LAYERS
  set flow_layer [setting FLOW_MAX_ROUTING_LAYER]
  verdict flow_routing_layer [expr {$flow_layer eq $max_layer}] "flow's top layer $flow_layer, target $max_layer"
  set supply_high {}
  set supply_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        dict set supply_layers [$layer getName] 1
        if {[$layer getRoutingLevel] > $max_level} {
          lappend supply_high [$net getName]/[$layer getName]
        }
      }
    }
  }
  verdict grid_layers [expr {![llength $supply_high]}] \
    "grid on [lsort [dict keys $supply_layers]], none above $max_layer: [lsort -unique $supply_high]"
  set top_supply [dict get $targets supply_pin_layer]
  verdict grid_pins [dict exists $supply_layers $top_supply] "straps on $top_supply for the level above"

  # SCAN CHAINS
  set chain_target [dict get $targets scan_chains]
  set flow_chains [setting FLOW_SCAN_CHAINS]
  verdict flow_scan_chains [expr {$flow_chains == $chain_target}] "flow's $flow_chains chains, target $chain_target"
  set max_length [dict get $targets scan_max_length]
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      incr plain_flops
    }
  }
  verdict scan_swap [expr {$plain_flops == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, $plain_flops flops without scan"

  set in_chains {}
  for {set chain 0} {$chain < $chain_target} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      verdict chain$chain 0 "scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set end ""
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        set end "branch or break after $length flops: [llength $loads] scan loads"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $in_chains [$object getName]]} {
        set end "loop at [$object getName]"
        break
      }
      dict set in_chains [$object getName] $chain
      incr length
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "open QN at [$object getName]"
        break
      }
    }
    verdict chain$chain [expr {$end eq "scan_out\[$chain\]" && $length > 0 && $length <= $max_length}] \
      "$length flops from scan_in\[$chain\] to $end, at most $max_length"
  }
  verdict chain_cover [expr {[dict size $in_chains] == $scan_flops}] \
    "[dict size $in_chains] of $scan_flops scan flops on a chain"

  # SCAN ENABLE TREE
  # Every SE pin hangs on scan_en through buffers and an even number of
  # inverters, and no net of the tree drives more than the target's loads.
  set max_fanout [dict get $targets scan_enable_max_fanout]
  set port [$block findBTerm scan_en]
  set reached 0
  set inverted 0
  set widest 0
  set queue {}
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set queue [list [list [$port getNet] 0]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SE" && [is_scan_flop $inst]} {
        incr reached
        incr inverted $parity
      } elseif {[is_repeater $inst]} {
        set flip [regexp {^(CK)?INV} [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$parity ^ $flip}]]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  verdict scan_enable [expr {$reached == $scan_flops && $inverted == 0 && $widest <= $max_fanout}] \
    "$reached of $scan_flops SE pins on the scan_en tree, $inverted inverted, widest net $widest loads, at most $max_fanout"
} message]} {
  note "FAIL error: $message"
  incr failures
}

write_report
exit [expr {$failures ? 1 : 0}]
