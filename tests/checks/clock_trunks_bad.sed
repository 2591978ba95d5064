# The trunk below the root buffer loses its double-width rule, and the ring
# clock's root net drops to met2
/^    - core_trunk /,/;$/{/NONDEFAULTRULE/d}
/^    - ring_clk /,/;$/s/ROUTED met4 /ROUTED met2 /
