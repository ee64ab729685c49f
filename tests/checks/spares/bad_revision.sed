# Bit 1 drives nothing, bit 3 drives from both cells and the tie-high of bit
# 2 has moved 5 um away from its tie-low.
s/^\( *- rev_1 .*\) ( rev1 A )/\1/
s/^\( *- rev_3 .*\) ( rev3 A )/\1 ( u_metal_revision.g_bit\\[3\\].u_high H ) ( rev3 A )/
s/^\( *- u_metal_revision.g_bit\\\[2\\\].u_high .*\)( 62162 30810 )/\1( 67162 30810 )/
