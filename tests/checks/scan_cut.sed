# The first scan flop in the netlist loses its scan input, which cuts its chain.
0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI(1'b0)/
