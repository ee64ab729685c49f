.. Written by make budget-margins from BUILD/lockhart_nlc/budgets/budgets.rpt; do not edit.

============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======
Instance      Level       Ports           Mode   Max budget  Latest at SS  Margin  Min budget  Earliest at FF  Margin
============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======
``u_adapt``   adaptation  ``basis_in_*``  func   600         313.5         +286.5  +10         +24.1           +14.1
``u_adapt``   adaptation  ``resid_in_*``  func   400         256.8         +143.2  +0          +19.9           +19.9
``u_adapt``   adaptation  ``cfg_in_*``    func   400         187.4         +212.6  +0          +24.8           +24.8
``u_adapt``   adaptation  ``rst_n``       func   400         163.6         +236.4  +10         +24.0           +14.0
``u_adapt``   adaptation  ``scan_en``     shift  700         471.3         +228.7  -40         -5.5            +34.5
``u_adapt``   adaptation  ``scan_in*``    shift  700         499.0         +201.0  -40         -2.0            +38.0
``u_slice0``  band_slice  ``band_in_*``   func   650         621.7         +28.3   -40         +6.3            +46.3
``u_slice0``  band_slice  ``cfg_in_*``    func   600         455.8         +144.2  +10         +105.5          +95.5
``u_slice0``  band_slice  ``coef_in_*``   func   600         288.2         +311.8  +10         +39.6           +29.6
``u_slice0``  band_slice  ``rst_n``       func   600         256.7         +343.3  +40         +76.1           +36.1
``u_slice0``  band_slice  ``scan_in*``    shift  700         584.4         +115.6  -40         +8.2            +48.2
``u_slice0``  band_slice  ``scan_en``     shift  1500        868.2         +631.8  -40         +171.6          +211.6
``u_slice1``  band_slice  ``band_in_*``   func   650         616.0         +34.0   -40         +0.9            +40.9
``u_slice1``  band_slice  ``cfg_in_*``    func   600         322.6         +277.4  +10         +52.1           +42.1
``u_slice1``  band_slice  ``coef_in_*``   func   600         226.0         +374.0  +10         +26.4           +16.4
``u_slice1``  band_slice  ``rst_n``       func   600         344.8         +255.2  +40         +114.5          +74.5
``u_slice1``  band_slice  ``scan_in*``    shift  700         608.2         +91.8   -40         +34.1           +74.1
``u_slice1``  band_slice  ``scan_en``     shift  1500        1034.4        +465.6  -40         +240.8          +280.8
``u_slice2``  band_slice  ``band_in_*``   func   650         622.1         +27.9   -40         +0.5            +40.5
``u_slice2``  band_slice  ``cfg_in_*``    func   600         357.4         +242.6  +10         +51.0           +41.0
``u_slice2``  band_slice  ``coef_in_*``   func   600         353.6         +246.4  +10         +31.7           +21.7
``u_slice2``  band_slice  ``rst_n``       func   600         412.9         +187.1  +40         +141.2          +101.2
``u_slice2``  band_slice  ``scan_in*``    shift  700         619.1         +80.9   -40         +55.7           +95.7
``u_slice2``  band_slice  ``scan_en``     shift  1500        940.1         +559.9  -40         +205.0          +245.0
``u_slice3``  band_slice  ``band_in_*``   func   650         622.1         +27.9   -40         -7.1            +32.9
``u_slice3``  band_slice  ``cfg_in_*``    func   600         401.1         +198.9  +10         +95.7           +85.7
``u_slice3``  band_slice  ``coef_in_*``   func   600         400.1         +199.9  +10         +26.8           +16.8
``u_slice3``  band_slice  ``rst_n``       func   600         527.9         +72.1   +40         +183.8          +143.8
``u_slice3``  band_slice  ``scan_in*``    shift  700         632.7         +67.3   -40         +59.8           +99.8
``u_slice3``  band_slice  ``scan_en``     shift  1500        1154.2        +345.8  -40         +296.2          +336.2
============  ==========  ==============  =====  ==========  ============  ======  ==========  ==============  ======

The least margin to a minimum budget is +14.0 ps, at ``u_adapt`` on ``rst_n`` in the func mode.
