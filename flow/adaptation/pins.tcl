# EDGE SPANS
# Positions follow from the die and the coefficient banks' column, which
# stands in the northwest corner of the core and blocks M4 at the west edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_ly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set coef_master [[ord::get_db] findMaster fakeram7_64x28]
set coef_width [ord::dbu_to_microns [$coef_master getWidth]]
set coef_height [ord::dbu_to_microns [$coef_master getHeight]]
set coef_bottom [expr { $die_height - $core_ly - 4 * ($coef_height + 0.24) - 1.0 }]

# WEST EDGE
# Clock, reset and scan at the south end, then the terms from the slices,
# then the coefficient bus just below the coefficient banks.
set_io_pin_constraint -region left:1-12 \
  -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:13-[expr { $coef_bottom - 28.0 }] \
  -pin_names [get_ports {basis_in_valid[*] basis_in_data[*]}]
set_io_pin_constraint -region left:[expr { $coef_bottom - 26.0 }]-$coef_bottom \
  -pin_names [get_ports {coef_out_*}]

# NORTH EDGE
# Register access over the coefficient banks, the residual link east of it,
# clear of the capture columns' pin channels at the east side.
set access_end [expr { $coef_width + 15.0 }]
set_io_pin_constraint -region top:2-$access_end \
  -pin_names [get_ports {cfg_in_* cfg_out_*}]
set_io_pin_constraint -region top:[expr { $access_end + 2.0 }]-[expr { $die_width - 30.0 }] \
  -pin_names [get_ports {resid_in_*}]
