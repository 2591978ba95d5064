# Damage for the layout findings check: the first SRAM address pin's slew
# raised past the 0.5 ns that the constraints hold it to
0,/^SLEW /s/^\(SLEW [^ ]*\) [0-9.]*$/\1 0.612/
