# Routed-database ECO settings, times in ps

# Margins over the flow's extraction, which sign-off repeats with its own
set eco_setup_margin 10
set eco_hold_margin 10

# Slew and capacitance margin of the repair, in percent of the limit. Run 06 left 34 pins over
# the slew limit at sign-off after a repair that saw the flow's extraction clean.
set eco_slew_margin 15

# Cells within this distance of a changed cell, in its row, lose the wires of their signal nets
# before the incremental route, in um
set eco_neighbour_halo 0.6
