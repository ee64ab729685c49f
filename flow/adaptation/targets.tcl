# FLOORPLAN AND SCAN TARGETS OF THE ADAPTATION PARTITION
# Utilization counts cells, taps and the nine SRAMs over the core. The
# routed partition must reach 52%, and the tree, hold buffers and repair
# added about two points after placement on this outline (50.7% placed,
# 52.9% routed).
set targets {
  utilization {47 53}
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
    {basis_in_valid\[[01]\]} west
    {basis_in_data\[?\]} west
    {basis_in_data\[??\]} west
    {basis_in_data\[1[01]?\]} west
    {basis_in_data\[12[0-7]\]} west
    basis_in_* north
    {coef_out_data\[?\]} west
    {coef_out_data\[[1-4]?\]} west
    {coef_out_data\[5[0-5]\]} west
    coef_out_data* north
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
