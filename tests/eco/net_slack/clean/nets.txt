_03262_
_03420_
_03653_
clknet_leaf_7_clock_tap_inner11221
rst_n
