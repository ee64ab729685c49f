proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

proc optional { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return ""
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting NUM_CORES]

# LIBRARIES
# The first library sets the units, so the cells come first and the macros last.
foreach lib [concat [setting SYNTH_CELL_LIBS] [optional SYNTH_MACRO_LIBS]] {
  read_liberty $lib
}
read_lef [setting SYNTH_LEFS]
flow_source [setting SYNTH_RC_TCL]

set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set_port_buffer [setting SYNTH_PORT_BUFFER]

# LAYOUT ESTIMATE
# A level may give figures of its own, such as a derate and an aim below the
# whole period, where the default estimate leaves out what its layout adds.
set figures [optional SYNTH_ESTIMATE]
if { $figures ne "" } {
  set_layout_estimate -figures $figures
}

# REGISTERS
# Registers keep their names and are never joined, dropped as constant or
# stored inverted: the floorplan, the scan swap and the register checks of
# sign-off all follow the RTL's registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options {-ignore_assertions}
foreach module [optional SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}[setting SYNTH_RTL]
link_design $top

# Clock gates that the RTL instantiates stay as written, also where the
# enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if { [llength $gates] } {
  set_dont_touch $gates
}

# The metal revision's tie cells stay, the unused one of each pair too.
set revision_cells [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
if { [llength $revision_cells] } {
  set_dont_touch $revision_cells
}

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

write_netlist $out/netlist.v
