# side eco, check setup, corner ss
net	slack_ps
_03262_	105.479
_03420_	100.817
_03653_	121.408
clknet_leaf_7_clock_tap_inner11221	105.479
rst_n	433.102
