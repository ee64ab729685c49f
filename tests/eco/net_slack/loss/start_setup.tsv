# side start, check setup, corner ss
net	slack_ps
_03262_	127.489
_03420_	12.600
_03653_	141.013
net496	182.162
