# TARGETS
set targets {
  utilization {44 52}
  macro_halo 1.08
  macros {
    fakeregfile_32x46 {MY east}
  }
  pin_sides {
    band_in_* west
    clk east
    scan_* east
  }
  max_routing_layer M6
  supply_pin_layer M6
  scan_chains 1
  scan_max_length 2000
  scan_enable_max_fanout 40
}
