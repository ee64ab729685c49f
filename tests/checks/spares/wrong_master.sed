# A nand4 spare of the low-Vt flavour.
s/spare_nand4_0_0 NAND4xp75_ASAP7_75t_R/spare_nand4_0_0 NAND4xp75_ASAP7_75t_L/
