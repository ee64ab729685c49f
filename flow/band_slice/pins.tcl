proc port_names { patterns } {
  lmap port [get_ports $patterns] { get_name $port }
}

# WEST EDGE
# The band input comes straight from the top's pins west of the slice. It
# stays clear of the deskew line, which covers the middle of the west edge.
set_io_pin_constraint -pin_names [port_names {band_in_valid band_in_data[*]}] -region left:40-58

# EAST EDGE
# Every other port faces the top's inner strip.
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_* cfg_in_* coef_in_* est_out_* basis_out_*}] \
  -region right:*
