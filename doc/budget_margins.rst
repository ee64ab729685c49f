.. Written by make budget-margins from BUILD/lockhart_nlc/budgets/budgets.rpt; do not edit.

============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======
Instance      Level       Ports           Mode   Max budget  Latest at SS  Margin  Min budget  Earliest at FF  Margin
============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======
``u_adapt``   adaptation  ``basis_in_*``  func   600         313.3         +286.7  +10         +24.1           +14.1
``u_adapt``   adaptation  ``resid_in_*``  func   400         258.7         +141.3  +0          +20.4           +20.4
``u_adapt``   adaptation  ``cfg_in_*``    func   400         190.6         +209.4  +0          +26.0           +26.0
``u_adapt``   adaptation  ``rst_n``       func   400         163.6         +236.4  +10         +24.0           +14.0
``u_adapt``   adaptation  ``scan_en``     shift  700         469.6         +230.4  -40         -5.5            +34.5
``u_adapt``   adaptation  ``scan_in*``    shift  700         497.3         +202.7  -40         -2.0            +38.0
``u_slice0``  band_slice  ``band_in_*``   func   650         620.0         +30.0   -40         +6.3            +46.3
``u_slice0``  band_slice  ``cfg_in_*``    func   600         455.9         +144.1  +10         +105.6          +95.6
``u_slice0``  band_slice  ``coef_in_*``   func   600         288.2         +311.8  +10         +39.6           +29.6
``u_slice0``  band_slice  ``rst_n``       func   600         256.7         +343.3  +40         +76.1           +36.1
``u_slice0``  band_slice  ``scan_in*``    shift  700         582.7         +117.3  -40         +8.2            +48.2
``u_slice0``  band_slice  ``scan_en``     shift  1500        866.4         +633.6  -40         +171.6          +211.6
``u_slice1``  band_slice  ``band_in_*``   func   650         614.3         +35.7   -40         +0.9            +40.9
``u_slice1``  band_slice  ``cfg_in_*``    func   600         318.9         +281.1  +10         +52.0           +42.0
``u_slice1``  band_slice  ``coef_in_*``   func   600         226.0         +374.0  +10         +26.4           +16.4
``u_slice1``  band_slice  ``rst_n``       func   600         344.5         +255.5  +40         +114.4          +74.4
``u_slice1``  band_slice  ``scan_in*``    shift  700         606.5         +93.5   -40         +34.1           +74.1
``u_slice1``  band_slice  ``scan_en``     shift  1500        1032.7        +467.3  -40         +240.8          +280.8
``u_slice2``  band_slice  ``band_in_*``   func   650         620.5         +29.5   -40         +0.5            +40.5
``u_slice2``  band_slice  ``cfg_in_*``    func   600         361.9         +238.1  +10         +51.0           +41.0
``u_slice2``  band_slice  ``coef_in_*``   func   600         353.9         +246.1  +10         +31.7           +21.7
``u_slice2``  band_slice  ``rst_n``       func   600         412.0         +188.0  +40         +140.8          +100.8
``u_slice2``  band_slice  ``scan_in*``    shift  700         617.5         +82.5   -40         +55.6           +95.6
``u_slice2``  band_slice  ``scan_en``     shift  1500        938.6         +561.4  -40         +205.1          +245.1
``u_slice3``  band_slice  ``band_in_*``   func   650         620.4         +29.6   -40         -7.1            +32.9
``u_slice3``  band_slice  ``cfg_in_*``    func   600         400.9         +199.1  +10         +96.0           +86.0
``u_slice3``  band_slice  ``coef_in_*``   func   600         400.3         +199.7  +10         +26.8           +16.8
``u_slice3``  band_slice  ``rst_n``       func   600         526.8         +73.2   +40         +183.3          +143.3
``u_slice3``  band_slice  ``scan_in*``    shift  700         630.9         +69.1   -40         +60.2           +100.2
``u_slice3``  band_slice  ``scan_en``     shift  1500        1152.5        +347.5  -40         +296.3          +336.3
============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======

The least margin to a minimum budget is +14.0 ps, at ``u_adapt`` on ``rst_n`` in the func mode.
