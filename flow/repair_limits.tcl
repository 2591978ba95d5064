# Slew and capacitance once more after the timing repair, which sizes
# drivers down to recover area, then legal places for what moved
repair_design
detailed_placement
estimate_parasitics -placement
