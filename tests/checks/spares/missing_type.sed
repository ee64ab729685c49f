# The only xor2 spare was taken by a fix and renamed, so the type is gone.
s/spare_xor2_0_0/eco_xor2_0/g
