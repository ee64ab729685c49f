proc ::fix_fail { message } {
  puts "metal_fix: FAIL $message"
  exit 1
}

proc ::fix_env { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    ::fix_fail "no $name in the environment"
  }
  return $::env($name)
}

proc ::fix_file { path what } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    ::fix_fail "$what $path is missing or empty"
  }
  return $path
}

proc ::fix_optional { name } {
  expr { [info exists ::env($name)] ? [string trim $::env($name)] : "" }
}

# INPUTS
# A database of the flow, or a DEF with its LEFs, such as sign-off's own.
set def [::fix_optional METAL_FIX_DEF]
if { $def ne "" } {
  set layout [::fix_file $def DEF]
  set lefs [::fix_env METAL_FIX_LEFS]
  foreach lef $lefs {
    ::fix_file $lef LEF
  }
} else {
  set layout [::fix_file [::fix_env METAL_FIX_ODB] database]
}
set sdc [::fix_file [::fix_env METAL_FIX_SDC] SDC]
set out [::fix_env METAL_FIX_OUT]
set spef [::fix_optional METAL_FIX_SPEF]
set ends [::fix_optional METAL_FIX_ENDS]
set insert [::fix_optional METAL_FIX_INSERT]
set libs [::fix_env METAL_FIX_LIBS]
foreach lib $libs {
  ::fix_file $lib Liberty
}
if { $spef ne "" } {
  ::fix_file $spef SPEF
}
if { $insert ne "" || $spef eq "" } {
  set rc [::fix_file [::fix_env METAL_FIX_RC] "RC settings"]
}
if { $insert ne "" } {
  set reaches [::fix_env METAL_FIX_REACH_UM]
  set tie_low [::fix_env METAL_FIX_TIE_LOW]
  set tie_high [::fix_env METAL_FIX_TIE_HIGH]
}

# DESIGN
if { [catch {
  foreach lib $libs {
    read_liberty $lib
  }
  if { $def ne "" } {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $def
  } else {
    read_db $layout
  }
} message] } {
  ::fix_fail "reading the design: $message"
}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
if { ![llength [get_cells -quiet *]] } {
  ::fix_fail "$layout holds no instance"
}

# Sign-off writes its constraints in ns, the flow in the libraries' ps.
set unit [expr { [::fix_optional METAL_FIX_SDC_UNIT] eq "" ? "ps" : $::env(METAL_FIX_SDC_UNIT) }]
if { $unit ni {ps ns} } {
  ::fix_fail "METAL_FIX_SDC_UNIT is $unit, not ps or ns"
}
set_cmd_units -time $unit
if { [catch { read_sdc $sdc } message] } {
  ::fix_fail "reading $sdc: $message"
}
set_cmd_units -time ps
set clock [lindex [all_clocks] 0]
if { $clock eq "" } {
  ::fix_fail "$sdc defines no clock"
}
set period [get_property $clock period]
if { $period < 100 || $period > 100000 } {
  ::fix_fail "clock period of $period ps; is METAL_FIX_SDC_UNIT ($unit) the SDC's unit?"
}
set_propagated_clock [all_clocks]

# REPORT
# One line for the worst setup path into each endpoint and one for every
# pin on it, with the instance's place, so that two reports can be joined
# pin by pin.
proc ::report_ends { file label patterns } {
  set handle [open $file w]
  puts $handle [join [list run $label [get_name [lindex [all_clocks] 0]]] \t]
  set found 0
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
      if { $path_end eq "" } {
        ::fix_fail "no setup path ends at [get_full_name $pin]"
      }
      set end_name [get_full_name $pin]
      puts $handle [join [list end $end_name [format %.2f [get_property $path_end slack]] \
        [format %.2f [get_property $path_end required]] [get_full_name [get_property $path_end startpoint]]] \t]
      foreach point [get_property $path_end points] {
        set point_pin [get_property $point pin]
        set x -
        set y -
        set master -
        if { ![get_property $point_pin is_port] } {
          set instance [$::block findInst [get_full_name [get_cells -of_objects $point_pin]]]
          if { $instance ne "NULL" } {
            set box [$instance getBBox]
            set x [format %.2f [expr { double([$box xMin]) / $::microns }]]
            set y [format %.2f [expr { double([$box yMin]) / $::microns }]]
            set master [[$instance getMaster] getName]
          }
        }
        puts $handle [join [list point $end_name [get_full_name $point_pin] $master $x $y \
          [format %.2f [get_property $point arrival]]] \t]
      }
      incr found
    }
  }
  close $handle
  if { !$found } {
    ::fix_fail "no endpoint matches $patterns"
  }
  puts "metal_fix: $label $found endpoints into $file"
}

# PARASITICS
# The extraction where there is one, else placement estimates. An insertion
# is always timed on estimates, before and after, since only they see the
# new wires.
if { $spef ne "" } {
  if { [catch { read_spef $spef } message] } {
    ::fix_fail "reading $spef: $message"
  }
  set parasitics extracted
} else {
  source $rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The worst register-to-register end when no endpoint is named.
if { $ends eq "" } {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if { [get_property $start is_port] || [get_property $end is_port] } continue
    if { ![get_property [get_lib_cells -of_objects [get_cells -of_objects $end]] is_sequential] } continue
    if { [get_property $end is_clock] } continue
    set ends [list [get_full_name $end]]
    break
  }
  if { $ends eq "" } {
    ::fix_fail "no register-to-register setup path among the worst 1000 ends"
  }
}

if { $insert eq "" } {
  ::report_ends $out $parasitics $ends
  puts "metal_fix: done"
  exit 0
}
if { [llength $ends] != 1 } {
  ::fix_fail "an insertion takes exactly one endpoint, not [llength $ends]"
}
if { $spef ne "" } {
  ::report_ends $out.extracted extracted $ends
  source $rc
  estimate_parasitics -placement
}
::report_ends $out.built "placement estimate, as built" $ends

# INSERTION
# Each gate goes between the endpoint and its net. The path enters on one
# input, and the gate's other inputs sit on tie cells at the values that
# pass it. The gate stands REACH um (Manhattan) from the endpoint's cell,
# away from the net's driver and inside the core. Only placement estimates
# see the new wires, so the cell is left where it lands, over other cells.
set end_pin [get_pins [lindex $ends 0]]
set end_iterm [$block findITerm [get_full_name $end_pin]]
set old_net [$end_iterm getNet]
set end_cell [$end_iterm getInst]
set end_x [[$end_cell getBBox] xMin]
set end_y [[$end_cell getBBox] yMin]
set driver_x $end_x
foreach iterm [$old_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set driver_x [[[$iterm getInst] getBBox] xMin]
  }
}
set direction [expr { $driver_x > $end_x ? -1 : 1 }]
set core [$block getCoreArea]
foreach value {0 1} tie [list $tie_low $tie_high] {
  lassign $tie tie_name($value) tie_pin($value)
  set tie_master($value) [[ord::get_db] findMaster $tie_name($value)]
  if { $tie_master($value) eq "NULL" } {
    ::fix_fail "no tie master $tie_name($value)"
  }
}

set count 0
foreach entry $insert {
  lassign $entry gate_name path_pin held
  set master [[ord::get_db] findMaster $gate_name]
  if { $master eq "NULL" } {
    ::fix_fail "no master $gate_name"
  }
  foreach reach $reaches {
    set x [expr { $end_x + $direction * round($reach * $microns) }]
    if { $x < [$core xMin] || $x > [$core xMax] - 4 * [$master getWidth] } {
      set x [expr { $end_x - $direction * round($reach * $microns) }]
    }
    set gate [odb::dbInst_create $block $master metal_fix_gate_$count]
    $gate setLocation $x $end_y
    $gate setPlacementStatus PLACED
    set added [list $gate]
    set nets [list [set out_net [odb::dbNet_create $block metal_fix_out_$count]]]
    set tie_x [expr { $x + [$master getWidth] }]
    foreach {pin value} $held {
      set tie_cell [odb::dbInst_create $block $tie_master($value) metal_fix_tie_${count}_$pin]
      $tie_cell setLocation $tie_x $end_y
      $tie_cell setPlacementStatus PLACED
      set tie_x [expr { $tie_x + [$tie_master($value) getWidth] }]
      set tie_net [odb::dbNet_create $block metal_fix_tie_${count}_$pin]
      [$tie_cell findITerm $tie_pin($value)] connect $tie_net
      [$gate findITerm $pin] connect $tie_net
      lappend added $tie_cell
      lappend nets $tie_net
    }
    $end_iterm disconnect
    [$gate findITerm $path_pin] connect $old_net
    [$gate findITerm Y] connect $out_net
    $end_iterm connect $out_net

    estimate_parasitics -placement
    ::report_ends $out.$gate_name.$reach "placement estimate, $gate_name at $reach um" $ends

    # Undo, so that every case starts from the design as built.
    $end_iterm disconnect
    foreach cell $added {
      foreach iterm [$cell getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $cell
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    $end_iterm connect $old_net
    incr count
  }
}
puts "metal_fix: done"
