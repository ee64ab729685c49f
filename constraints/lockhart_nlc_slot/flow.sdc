source [file join [file dirname [info script]] .. lockhart_nlc flow.sdc]

# SLICE INPUTS OF THE SLOT
# In the slot the trunk to slices 2 and 3 is the longest, and the place-and-
# route estimate put their clk pins about 12 ps later at FF than routing
# did. Timed by the views, the hold repair at the tree then padded their
# band inputs with 33 ps buffers, and the routed slot broke the band input
# budget by up to 13.5 ps (663.5 against 650 ps at SS) with 17.6 ps left on
# the hold side, and slice 3's register fields by 11.4 ps. These pins are
# timed against their budgets here, as the L top's flow does for the basis,
# reset and scan inputs. Sign-off keeps the views' checks, and the budget
# report judges these pins in full.
::partition_budget band_slice band_in* {u_slice0 u_slice1 u_slice2 u_slice3} 650 -20
::partition_budget band_slice cfg_in* {u_slice0 u_slice1 u_slice2 u_slice3} 600 10
