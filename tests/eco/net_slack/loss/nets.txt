_03262_
_03420_
_03653_
net496
