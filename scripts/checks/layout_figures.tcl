# SETTINGS AND HELPERS
proc setting { name } {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional { name fallback } {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

proc microns { value } {
  return [expr {$value / double($::dbu)}]
}

proc box_area { box } {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc master_area { master } {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc result { name ok text } {
  set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  lappend ::lines $line
  puts $line
  if {!$ok} {
    incr ::failures
  }
}

# Physical-only cells, which sign-off leaves out of the cell count and area.
proc is_physical { master } {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 1
  }
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
                || [string match ENDCAP* [$master getType]]}]
}

set lines {}
set failures 0

if {[catch {
  # DESIGN
  foreach lef [setting LEFS] {
    if {![file readable $lef]} {
      error "LEF $lef not found"
    }
    read_lef $lef
  }
  set def [setting DEF]
  if {![file readable $def]} {
    error "DEF $def not found"
  }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $def"
  }
  set dbu [$block getDbUnitsPerMicron]
  set checks [setting CHECKS]
  foreach check $checks {
    if {$check ni {slvt hold utilization channels}} {
      error "unknown check $check"
    }
  }
  lappend lines "design [$block getName] from $def"

  # CELLS BY KIND
  set cell_count 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt_count 0
  set slvt_area 0.0
  set unknown_flavour {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[is_physical $master]} {
      if {[regexp {^TAPCELL} [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
      }
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      lappend unknown_flavour [$master getName]
      continue
    }
    if {$flavour eq "SL"} {
      incr slvt_count
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  if {$cell_count == 0} {
    error "no standard cells in $def"
  }
  lappend lines [format "cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2" \
    $cell_count $cell_area $tap_area $macro_area]

  # SLVT SHARE
  if {"slvt" in $checks} {
    if {[llength $unknown_flavour]} {
      error "cells of no known flavour: [lsort -unique $unknown_flavour]"
    }
    set limit [setting SLVT_MAX_PCT]
    set share [expr {100.0 * $slvt_count / $cell_count}]
    result slvt_share [expr {$share <= $limit}] [format "%.1f%% of cells (%d of %d, %.1f%% of area), limit %s%%" \
      $share $slvt_count $cell_count [expr {100.0 * $slvt_area / $cell_area}] $limit]
  }

  # HOLD BUFFERS
  # Hold repair names its cells hold<N>, and a flow may list them in a file
  # as well. Only buffers and delay cells count.
  if {"hold" in $checks} {
    set limit [setting HOLD_MAX_PCT]
    set pattern [optional HOLD_NAME_PATTERN {^hold[0-9]+$}]
    set listed {}
    set list_file [optional HOLD_LIST ""]
    if {$list_file ne ""} {
      if {![file readable $list_file]} {
        error "hold cell list $list_file not found"
      }
      set handle [open $list_file]
      foreach name [split [read $handle] \n] {
        if {[string trim $name] ne ""} {
          dict set listed [string trim $name] 1
        }
      }
      close $handle
    }
    set hold_count 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp $pattern $name] && ![dict exists $listed $name]} continue
      set master [$inst getMaster]
      if {![regexp {^(BUF|HB|CKBUF)} [$master getName]]} {
        error "hold cell $name is a [$master getName], not a buffer or delay cell"
      }
      incr hold_count
      set hold_area [expr {$hold_area + [master_area $master]}]
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    result hold_buffers [expr {$share < $limit}] [format "%.2f%% of cell area (%d cells, %.1f um2), limit under %s%%" \
      $share $hold_count $hold_area $limit]
  }

  # UTILIZATION
  # Cells, taps and macros over the core, as the placement check reckons it.
  # The outline is sized for the target, so the routed layout must reach it.
  if {"utilization" in $checks} {
    set limit [setting UTILIZATION_MIN_PCT]
    set core_area [box_area [$block getCoreArea]]
    if {$core_area <= 0} {
      error "the design has no core area"
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    result utilization [expr {$utilization >= $limit}] [format "%.1f%% of a %.1f um2 core, target at least %s%%" \
      $utilization $core_area $limit]
  }

  # CHANNELS
  # A gap between two facing partitions, with no third partition in it, is
  # a channel. One that the top's cells fill to STRIP_DENSITY_PCT or more is
  # a strip of top logic rather than a plain channel, and has no width limit.
  if {"channels" in $checks} {
    set limit [setting CHANNEL_MAX_UM]
    set strip_density [optional STRIP_DENSITY_PCT 30]
    set partition_masters [setting PARTITION_MASTERS]
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $partition_masters} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $partitions] < 2} {
      error "fewer than two partition instances of $partition_masters"
    }
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_physical $master]} continue
      set box [$inst getBBox]
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set channels 0
    set widest 0.0
    foreach first $partitions {
      foreach second $partitions {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} continue
        # Facing edges: side by side in x with a shared span of y, or one
        # above the other with a shared span of x.
        set gap {}
        if {min($ay1, $by1) > max($ay0, $by0)} {
          set y0 [expr {max($ay0, $by0)}]
          set y1 [expr {min($ay1, $by1)}]
          if {$bx0 >= $ax1} {
            set gap [list $ax1 $y0 $bx0 $y1]
          } elseif {$ax0 >= $bx1} {
            set gap [list $bx1 $y0 $ax0 $y1]
          }
        } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
          set x0 [expr {max($ax0, $bx0)}]
          set x1 [expr {min($ax1, $bx1)}]
          if {$by0 >= $ay1} {
            set gap [list $x0 $ay1 $x1 $by0]
          } elseif {$ay0 >= $by1} {
            set gap [list $x0 $by1 $x1 $ay0]
          }
        }
        if {$gap eq ""} continue
        lassign $gap gx0 gy0 gx1 gy1
        set blocked 0
        foreach other $partitions {
          lassign $other name_c cx0 cy0 cx1 cy1
          if {$name_c eq $name_a || $name_c eq $name_b} continue
          if {$cx0 < $gx1 && $cx1 > $gx0 && $cy0 < $gy1 && $cy1 > $gy0} {
            set blocked 1
          }
        }
        if {$blocked} continue
        if {$bx0 >= $ax1 || $ax0 >= $bx1} {
          set width [microns [expr {$gx1 - $gx0}]]
        } else {
          set width [microns [expr {$gy1 - $gy0}]]
        }
        set filled 0.0
        set gap_area [expr {[microns [expr {$gx1 - $gx0}]] * [microns [expr {$gy1 - $gy0}]]}]
        if {$gap_area > 0} {
          foreach cell $cells {
            lassign $cell cx0 cy0 cx1 cy1
            set dx [expr {min($cx1, $gx1) - max($cx0, $gx0)}]
            set dy [expr {min($cy1, $gy1) - max($cy0, $gy0)}]
            if {$dx > 0 && $dy > 0} {
              set filled [expr {$filled + [microns $dx] * [microns $dy]}]
            }
          }
        }
        set density [expr {$gap_area > 0 ? 100.0 * $filled / $gap_area : 0.0}]
        incr channels
        set text [format "%s to %s: %.2f um wide, %.0f%% filled" $name_a $name_b $width $density]
        if {$density >= $strip_density && $width > $limit} {
          lappend lines "note channel $text, a strip of top logic"
          continue
        }
        set widest [expr {max($widest, $width)}]
        result channel [expr {$width <= $limit}] "$text, limit $limit um"
      }
    }
    if {$channels == 0} {
      error "no two partitions face each other"
    }
    lappend lines [format "widest plain channel %.2f um over %d channels" $widest $channels]
  }
} message]} {
  lappend lines "FAIL: $message"
  puts "FAIL: $message"
  incr failures
}

# REPORT
lappend lines [expr {$failures ? "FIGURES FAIL ($failures)" : "FIGURES PASS"}]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set out [open $::env(REPORT) w]
  puts $out [join $lines \n]
  close $out
}
puts [lindex $lines end]
exit [expr {$failures ? 1 : 0}]
