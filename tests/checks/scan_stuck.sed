# The first scan flop in the netlist has its scan enable tied low, so its
# chain stays whole in the netlist but takes functional data in shift.
0,/\.SE([^)]*)/s/\.SE([^)]*)/.SE(1'b0)/
