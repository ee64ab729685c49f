# One input of a free spare is moved from its tie net onto logic.
s/( spare_nor4_0_0 C ) //
s/^\( *- n_d .*\) + USE SIGNAL ;/\1 ( spare_nor4_0_0 C ) + USE SIGNAL ;/
