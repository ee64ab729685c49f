# side eco, check hold, corner ff
net	slack_ps
_03262_	58.416
_03420_	57.276
_03653_	79.479
clknet_leaf_7_clock_tap_inner11221	2.610
rst_n	untimed
