# DESIGN FROM DEF
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)

# CHANGED NETS AROUND THE HELD WIRING
if {$::env(ECO_ROUTE_STEP) eq "route"} {
  set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
  global_route -verbose
  set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  # The held nets break the blockages that stand for the non-default
  # spacing wherever the start's own routes did (sign-off holds those nets
  # to the LEF's spacing), and the router cannot move them. A violation
  # counts where a routed net takes part in it.
  set routed [split [string trim [read [open $::env(ECO_NETS_FILE)]]] "\n"]
  set held_only 0
  set own {}
  if {[file exists $drc_report]} {
    foreach line [split [read [open $drc_report]] "\n"] {
      if {![string match "*srcs:*" $line]} continue
      set ours 0
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {[lsearch -exact $routed $name] >= 0} {
          set ours 1
        }
      }
      if {$ours} {
        lappend own [string trim $line]
      } else {
        incr held_only
      }
    }
  }
  utl::info FLW 9401 "eco_route: [llength $own] violations on routed nets, $held_only between held nets and the spacing blockages"
  if {[llength $own]} {
    error "eco_route: detailed routing left violations on routed nets: [lrange $own 0 4]"
  }
  write_def $::env(ECO_DEF_OUT)
} else {
  # Whole patched layout
  write_db $::env(ECO_DB_OUT)
}
