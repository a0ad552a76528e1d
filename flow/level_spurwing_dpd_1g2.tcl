# memory depth two, nine macros, at 0.833 ns; the outline is 53% of this level's first scan-swapped netlist at 1.6:1
set core_width 183.600
set core_height 114.750

# The ECO repairs hold to 10 ps and starts another round while an end is under 9 ps: 2 ps over the largest loss
# between the flow's timer and sign-off seen so far, 6.8 ps at a covariance write-data pin.
set eco_hold_margin 10
set eco_hold_floor 9
