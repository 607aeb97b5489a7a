# Routed-database ECO settings, times in ps

# Margins over the flow's extraction, which sign-off repeats with its own
set eco_setup_margin 10
set eco_hold_margin 10

# Slew and capacitance margin of the repair, in percent of the limit. Run 06 left 34 pins over
# the slew limit at sign-off after a repair that saw the flow's extraction clean.
set eco_slew_margin 15

# Flavour swaps alone close the routed design when they leave setup at the final margin and hold
# at this margin, moving hold-path cells one flavour slower only with this much setup slack
set eco_swap_hold_margin 2
set eco_swap_setup_guard 20
