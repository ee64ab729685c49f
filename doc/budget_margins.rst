.. Written by make budget-margins from BUILD/lockhart_nlc/budgets/budgets.rpt; do not edit.

============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======
Instance      Level       Ports           Mode   Max budget  Latest at SS  Margin  Min budget  Earliest at FF  Margin
============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======
``u_adapt``   adaptation  ``basis_in_*``  func   600         449.7         +150.3  +10         +31.2           +21.2
``u_adapt``   adaptation  ``resid_in_*``  func   400         228.7         +171.3  +0          +17.7           +17.7
``u_adapt``   adaptation  ``cfg_in_*``    func   400         197.2         +202.8  +0          +23.7           +23.7
``u_adapt``   adaptation  ``rst_n``       func   400         191.2         +208.8  +10         +35.2           +25.2
``u_adapt``   adaptation  ``scan_en``     shift  700         637.6         +62.4   -40         +67.5           +107.5
``u_adapt``   adaptation  ``scan_in*``    shift  700         522.4         +177.6  -40         -0.6            +39.4
``u_slice0``  band_slice  ``band_in_*``   func   650         621.0         +29.0   -40         +5.1            +45.1
``u_slice0``  band_slice  ``cfg_in_*``    func   600         497.5         +102.5  +10         +122.0          +112.0
``u_slice0``  band_slice  ``coef_in_*``   func   600         356.2         +243.8  +10         +50.3           +40.3
``u_slice0``  band_slice  ``rst_n``       func   600         263.4         +336.6  +40         +80.4           +40.4
``u_slice0``  band_slice  ``scan_in*``    shift  700         482.6         +217.4  -40         +7.0            +47.0
``u_slice0``  band_slice  ``scan_en``     shift  1500        743.4         +756.6  -40         +120.7          +160.7
``u_slice1``  band_slice  ``band_in_*``   func   650         612.9         +37.1   -40         -2.0            +38.0
``u_slice1``  band_slice  ``cfg_in_*``    func   600         312.2         +287.8  +10         +41.1           +31.1
``u_slice1``  band_slice  ``coef_in_*``   func   600         251.4         +348.6  +10         +25.8           +15.8
``u_slice1``  band_slice  ``rst_n``       func   600         300.3         +299.7  +40         +90.1           +50.1
``u_slice1``  band_slice  ``scan_in*``    shift  700         593.2         +106.8  -40         +28.3           +68.3
``u_slice1``  band_slice  ``scan_en``     shift  1500        705.0         +795.0  -40         +106.7          +146.7
``u_slice2``  band_slice  ``band_in_*``   func   650         622.6         +27.4   -40         +0.2            +40.2
``u_slice2``  band_slice  ``cfg_in_*``    func   600         331.0         +269.0  +10         +46.4           +36.4
``u_slice2``  band_slice  ``coef_in_*``   func   600         312.6         +287.4  +10         +32.0           +22.0
``u_slice2``  band_slice  ``rst_n``       func   600         431.4         +168.6  +40         +147.7          +107.7
``u_slice2``  band_slice  ``scan_in*``    shift  700         640.2         +59.8   -40         +49.4           +89.4
``u_slice2``  band_slice  ``scan_en``     shift  1500        1206.8        +293.2  -40         +307.4          +347.4
``u_slice3``  band_slice  ``band_in_*``   func   650         623.1         +26.9   -40         -7.5            +32.5
``u_slice3``  band_slice  ``cfg_in_*``    func   600         466.2         +133.8  +10         +109.5          +99.5
``u_slice3``  band_slice  ``coef_in_*``   func   600         456.9         +143.1  +10         +27.5           +17.5
``u_slice3``  band_slice  ``rst_n``       func   600         468.6         +131.4  +40         +157.1          +117.1
``u_slice3``  band_slice  ``scan_in*``    shift  700         651.0         +49.0   -40         +58.2           +98.2
``u_slice3``  band_slice  ``scan_en``     shift  1500        1136.9        +363.1  -40         +285.1          +325.1
============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======

The least margin to a minimum budget is +15.8 ps, at ``u_slice1`` on ``coef_in_*`` in the func mode.
