# ECO on the routed database, run after detailed routing (POST_DETAIL_ROUTE_TCL):
# setup, hold, slew and capacitance repaired on extracted wires, each round
# placed, routed and extracted again, and a round that brings violations or
# loses slack is taken back.
#
# - Rounds: route-6's ECO of three rounds ended at -0.29 ns of setup, short
#   of its target, and the tool's own message named -all_gains; with
#   -more_rounds and -all_gains a second ECO on that database reached
#   -0.21 ns. On closure-e three rounds ended with all made and four slew
#   pins left at sign-off, and the message named -rounds; six rounds left
#   one (closure-h, runs/closure_1.rst).
# - Extraction: sign-off extracts the slow corner with the kit's max
#   calibre rules (the fast one with min). On the platform's rules the ECO
#   read +0.05 ns where sign-off read -0.43 ns; on the max rules it read
#   -0.25 ns. The ECO therefore extracts with the max rules, aims 0.15 ns
#   above zero for the rest, and asks 0.10 ns of hold, since the max rules
#   make the fast corner's wires slower than sign-off's min rules do.
# - Limits: sign-off read slews up to 0.99 ns at ss where the ECO read them
#   within 0.75 ns, so the design repair aims 25% below the slew limit and
#   10% below the capacitance limits.
set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]
if {![file exists $rules]} {
  utl::error FLW 981 "no extraction rules $rules"
}
source $::env(NRX_NET_LAYERS_TCL)
repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin 0.15 -hold_margin 0.10 \
  -design_args {-slew_margin 25 -cap_margin 10} \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_time_limit 1800]
