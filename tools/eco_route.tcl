# ECO on the routed database, run after detailed routing (POST_DETAIL_ROUTE_TCL):
# setup, hold, slew and capacitance repaired on extracted wires, each round
# placed, routed and extracted again, and a round that brings violations or
# loses slack is taken back. On route-q1 two rounds took setup from -1.57
# to -0.29 ns and left the route clean (runs/route_6.rst).
repair_routed_timing -rounds 3 -setup_margin 0.0 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_time_limit 900]
