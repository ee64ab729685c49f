# A component whose place has lost its y coordinate.
s/^\( *- nand0 .*\)( 45216 30000 )/\1( 45216 )/
