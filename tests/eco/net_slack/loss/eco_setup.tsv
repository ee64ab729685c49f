# side eco, check setup, corner ss
net	slack_ps
_03262_	105.479
_03420_	3.400
_03653_	121.408
net496	181.128
