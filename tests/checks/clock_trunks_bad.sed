# The trunk below the root buffer loses its double-width rule, the ring
# clock's root net drops to met2, the core clock's root net runs on met4 at
# the default width (TAPER), its way into the root buffer's pin moves 1 um
# out of the buffer's outline and its way into the port 1 um out of the
# port's shape
/^    - core_trunk /,/;$/{/NONDEFAULTRULE/d}
/^    - ring_clk /,/;$/s/ROUTED met4 /ROUTED met2 /
/^    - core_clk /,/;$/s/ROUTED met4 ( 50000 120000 )/ROUTED met4 TAPER ( 50000 120000 )/
/^    - core_clk /,/;$/s/NEW met2 TAPER ( 48500 91000 ) ( 48500 91200 )/NEW met2 TAPER ( 47000 91000 ) ( 47000 91200 )/
/^    - core_clk /,/;$/s/NEW met2 TAPER ( 50000 119300 ) ( 50000 119600 )/NEW met2 TAPER ( 50000 118300 ) ( 50000 118600 )/
