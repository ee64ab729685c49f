# side start, check setup, corner ss
net	slack_ps
_03262_	127.489
_03420_	115.250
_03653_	141.013
clknet_leaf_7_clock_tap_inner11221	127.489
rst_n	433.557
