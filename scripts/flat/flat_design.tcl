proc ::flat_fail { message } {
  puts "flat: FAIL $message"
  exit 1
}

proc ::flat_env { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    ::flat_fail "no $name in the environment"
  }
  return $::env($name)
}

proc ::flat_file { path what } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    ::flat_fail "$what $path is missing or empty"
  }
  return $path
}

# INPUTS
# Every file is looked for before any is read, so a missing one stops the run
# at once.
set spefs [::flat_env FLAT_SPEFS]
if { [llength $spefs] % 2 } {
  ::flat_fail "FLAT_SPEFS must hold module and file pairs"
}
foreach {module spef} $spefs {
  ::flat_file $spef SPEF
}
foreach netlist [::flat_env FLAT_NETLISTS] {
  ::flat_file $netlist netlist
}

# LIBRARIES AND NETLISTS
foreach lib [::flat_env FLAT_LIBS] {
  read_liberty [::flat_file $lib Liberty]
}
foreach netlist [::flat_env FLAT_NETLISTS] {
  read_verilog [::flat_file $netlist netlist]
}
if { ![link_design [::flat_env FLAT_TOP]] } {
  ::flat_fail "the flat design does not link"
}

# PARASITICS
# The top's SPEF covers its own nets; each partition's is read once for every
# instance of its module. A module in the netlist without a SPEF stops the run.
set top [::flat_env FLAT_TOP]
set ::flat_partitions {}
foreach {module spef} $spefs {
  if { $module eq $top } {
    read_spef $spef
    continue
  }
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if { ![llength $instances] } {
    ::flat_fail "no instance of $module in $top"
  }
  foreach inst $instances {
    read_spef -path [get_full_name $inst] $spef
    lappend ::flat_partitions [get_full_name $inst]
  }
}
foreach inst [get_cells *] {
  if { [get_property $inst is_hierarchical] && [get_full_name $inst] ni $::flat_partitions } {
    ::flat_fail "instance [get_full_name $inst] of [get_property $inst ref_name] has no SPEF"
  }
}
puts "flat: [llength [get_cells -hierarchical *]] cells, partitions $::flat_partitions"

# SRAMS
# The SRAM instances are found as memory cells of the libraries, and their
# masters must be exactly those of FLAT_SRAM_MASTERS, so that neither a view
# without its memory group nor an unlisted macro drops out unseen.
proc ::flat_srams {} {
  set instances [get_cells -quiet -hierarchical -filter "is_memory == 1" *]
  set found [lsort -unique [lmap inst $instances { get_property $inst ref_name }]]
  set named [lsort -unique [::flat_env FLAT_SRAM_MASTERS]]
  if { $found ne $named } {
    ::flat_fail "SRAM masters in the design: {$found}, named: {$named}"
  }
  return $instances
}

# The clock pins of an SRAM instance are the Liberty clock pins of its
# master, taken by name, since all_registers misses a clock pin without a
# clocked output arc. Returns the master's count and the pins found.
proc ::sram_clock_pins { inst } {
  set master [get_lib_cells -of_objects $inst]
  set names [lmap port [get_lib_pins -of_objects $master -filter "is_clock == 1"] { get_property $port name }]
  set pins [lmap pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] ni $names } continue
    set pin
  }]
  list [llength $names] $pins
}
