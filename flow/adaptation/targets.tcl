# FLOORPLAN AND SCAN TARGETS OF THE ADAPTATION PARTITION
# Utilization counts cells, taps and the nine SRAMs over the core. The
# routed partition aims at 52%, so the placed one must leave room for the
# clock tree, hold buffers and timing repair.
set targets {
  utilization {44 50}
  macro_halo 2
  macros {
    fakeram_256x64 {R0 west 4}
    fakeram_256x128 {R0 west 1}
    fakeram7_64x28 {MY east 4}
  }
  pin_sides {
    clk west
    rst_n west
    scan_* west
    basis_in_* west
    coef_out_* west
    resid_in_* north
    cfg_in_* north
    cfg_out_* north
  }
  max_routing_layer M6
  supply_pin_layer M6
  scan_chains 4
  scan_max_length 2000
  scan_enable_max_fanout 40
}
