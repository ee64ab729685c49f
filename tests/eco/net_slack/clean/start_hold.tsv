# side start, check hold, corner ff
net	slack_ps
_03262_	51.182
_03420_	51.760
_03653_	76.598
clknet_leaf_7_clock_tap_inner11221	2.140
rst_n	untimed
