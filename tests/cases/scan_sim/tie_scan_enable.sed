# The first scan flop of the netlist loses its scan enable, so it captures D while the chain shifts.
0,/\.SE([^)]*)/s//.SE(1'b0)/
