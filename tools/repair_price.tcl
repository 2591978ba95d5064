# Price of speed in the timing repairs from the clock tree on, kept in the
# database for the later stages. At the default the repairs after the tree
# and at global routing stopped short of the clock, since further steps cost
# more area than their gain was worth (RSZ-9933), with 35% of the rows free.
# At 20% of cell area for 1% of the period the repair at global routing met
# setup on its own view (+0.040 against -0.089 ns) and the routed layout read
# -0.273 in place of -0.413 ns before the ECO (runs/closure_8.rst).
set_opt_config -area_per_period 20
