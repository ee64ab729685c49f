# NETLIST DUMP
# One line for each port, instance and instance pin, from a database or from
# a netlist, for the functional patch.
if {$::env(DUMP_DB) ne ""} {
  read_db $::env(DUMP_DB)
} else {
  foreach lef $::env(DUMP_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(DUMP_VERILOG)
  link_design $::env(DUMP_TOP)
}
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

proc ::net_name { net } {
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  puts $out "B [$bterm getName] [$bterm getIoType] [::net_name $net]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$master getType] [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out "P [$mterm getName] [$mterm getIoType] [::net_name [$iterm getNet]]"
  }
}
close $out
