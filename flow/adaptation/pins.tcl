# WEST EDGE
# Clock, reset and scan at the south end, then the terms from the slices,
# then the coefficient bus just below the coefficient banks, which block M4
# at the edge above 107 um.
set_io_pin_constraint -region left:1-12 \
  -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:13-78 \
  -pin_names [get_ports {basis_in_valid[*] basis_in_data[*]}]
set_io_pin_constraint -region left:80-106 \
  -pin_names [get_ports {coef_out_*}]

# NORTH EDGE
# Register access over the coefficient banks, the residual link east of it.
set_io_pin_constraint -region top:2-30 \
  -pin_names [get_ports {cfg_in_* cfg_out_*}]
set_io_pin_constraint -region top:32-120 \
  -pin_names [get_ports {resid_in_*}]
