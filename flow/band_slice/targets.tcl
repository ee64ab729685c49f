# FLOORPLAN AND SCAN TARGETS OF THE BAND SLICE
# Utilization counts cells, taps and the macro over the core. The routed
# slice must reach 55%, and the tree, repair and hold buffers added about one
# point after placement on this outline (54.3% placed, 55.2% routed). From
# release 1.4 the spare cells add 0.7 of a point (44.8 um2), so the upper
# bound is a point higher. Release 1.4's slice read 56.2% placed (Utilization
# line of 3_5_place_dp.log in its release build) and 57.0% routed
# (utilisation_pct of its sign-off placement check).
set targets {
  utilization {50 57}
  macro_halo 1.08
  macros {
    fakeregfile_32x46 {MY east}
  }
  pin_sides {
    band_in_* west
    clk east
    rst_n east
    scan_* east
    cfg_in_* east
    coef_in_* east
    est_out_* east
    basis_out_* east
  }
  max_routing_layer M6
  supply_pin_layer M6
  scan_chains 4
  scan_max_length 2000
  scan_enable_max_fanout 40
}
