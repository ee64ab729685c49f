proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc need_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    fail "$name is not set"
}

# INPUTS
set level [need_env LEAKAGE_LEVEL]
set folder [file normalize [need_env LEAKAGE_FOLDER]]
set out [need_env LEAKAGE_OUT]
set partitions [need_env LEAKAGE_PARTITIONS "band_slice adaptation"]

set power_tcl [file join $folder power power.tcl]
set odb [file join $folder layout final.odb]
set activity [file join $folder activity activity.tcl]
foreach path [list $power_tcl $odb $activity] {
    if {![file readable $path]} { fail "missing file $path" }
}

# LIBERTY AT SS
# The SRAM files (power/macro*.lib) are typical only, so the SRAM leakage is
# an estimate.
set text [read [set handle [open $power_tcl]]]
close $handle
if {![regexp -line {^set ::so::libs (\[list .*\])$} $text -> list_command]} {
    fail "no Liberty list in $power_tcl"
}
set typical_files [eval [string range $list_command 1 end-1]]

set liberty_files {}
set sram_files {}
foreach typical $typical_files {
    set name [file tail $typical]
    if {[string match asap7sc7p5t_* $name]} {
        if {![regsub {_TT_} $name {_SS_} slow]} { fail "$name is not a TT Liberty file" }
        set path [file join [file dirname $typical] $slow]
        if {![file readable $path]} { fail "missing SS Liberty file $path" }
        lappend liberty_files $path
    } else {
        # Take the macro files from beside power.tcl, because the folder may
        # have moved since the run.
        set path [file join $folder power $name]
        if {![file readable $path]} { fail "missing macro Liberty file $path" }
        lappend liberty_files $path
        lappend sram_files $path
    }
}
if {[llength $liberty_files] == [llength $sram_files]} { fail "no kit Liberty file in $power_tcl" }

# DESIGN
if {[catch {
    foreach path $liberty_files { read_liberty $path }
    read_db $odb
} message]} {
    fail $message
}

# The kit's leakage depends on the state of each cell's pins, so apply the
# workload's activity.
namespace eval ::so {}
if {[catch { source $activity } message]} { fail "activity: $message" }

# LEAKAGE BY INSTANCE
set cell_watts 0.0
set sram_watts 0.0
set cells 0
set srams 0
set skipped 0
set physical 0
set unresolved {}
set scene [sta::cmd_scene]
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    set liberty [$instance liberty_cell]
    if {$liberty eq "NULL"} {
        # Fillers and tap cells have no Liberty cell and no signal pin.
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {![$pin is_pwr_gnd]} {
                lappend unresolved "[get_full_name $instance] ($cell)"
                break
            }
        }
        incr physical
        continue
    }
    # A partition's leakage comes from its own run.
    if {$cell in $partitions} {
        incr skipped
        continue
    }
    set leakage [lindex [sta::instance_power $instance $scene] 2]
    set library [file tail [get_property [$liberty liberty_library] filename]]
    if {[string match asap7sc7p5t_* $library]} {
        set cell_watts [expr {$cell_watts + $leakage}]
        incr cells
    } else {
        set sram_watts [expr {$sram_watts + $leakage}]
        incr srams
    }
}
if {[llength $unresolved]} {
    fail "[llength $unresolved] instances with signal pins have no Liberty cell, e.g. [lrange $unresolved 0 4]"
}
if {$cells == 0} { fail "no standard cell was found in $odb" }

# TABLE
set handle [open $out w]
puts $handle "level\tcell_leakage_mw\tsram_leakage_mw"
puts $handle [format "%s\t%.9g\t%.9g" $level [expr {$cell_watts * 1e3}] [expr {$sram_watts * 1e3}]]
close $handle
puts [format "LEAKAGE %s SS: standard cells %.6f mW over %d cells, SRAMs %.6f mW over %d (typical Liberty, an estimate), %d partition instances left out, %d cells without Liberty or signal pins" \
    $level [expr {$cell_watts * 1e3}] $cells [expr {$sram_watts * 1e3}] $srams $skipped $physical]
