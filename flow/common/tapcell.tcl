# WELL TAPS
# Taps in a checkerboard with TAP_DISTANCE between them, which keeps every
# cell within the kit's 30 um of a tap along both of its wells.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
