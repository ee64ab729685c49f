# The output buffer is placed 40 um from the cluster, past the 20 um reach.
s/^\( *- out0 .*\)( 46872 30000 )/\1( 90000 30000 )/
