# The first scan flop of the netlist takes a constant in place of its chain
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
