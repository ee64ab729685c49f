proc port_names { patterns } {
  lmap port [get_ports $patterns] { get_name $port }
}

# WEST EDGE
# The band input comes straight from the top's pins west of the slice. It
# stays clear of the deskew line, which is centred on the west edge, and takes
# the edge above it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set line_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_32x46] getHeight]]
set line_top [expr { $core_bottom + ($core_top - $core_bottom + $line_height) / 2 }]
set_io_pin_constraint -pin_names [port_names {band_in_valid band_in_data[*]}] \
  -region left:[expr { $line_top + 1.5 }]-[expr { $core_top - 1.0 }]

# EAST EDGE
# Every other port faces the top's inner strip.
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_* cfg_in_* coef_in_* est_out_* basis_out_*}] \
  -region right:*
