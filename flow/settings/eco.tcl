# Routed-database ECO settings, times in ps

# Margins over the flow's extraction, which sign-off repeats with its own
set eco_setup_margin 10
set eco_hold_margin 10

# Slew and capacitance margin of the repair, in percent of the limit. Run 06 left 34 pins over
# the slew limit at sign-off after a repair that saw the flow's extraction clean.
set eco_slew_margin 15

# Largest fanout that the repair leaves on one driver. The placement estimate with which the repair
# sees a changed net underrates the wire resistance of a net with many spread loads: in run 10 a
# BUFx24 drove 111 loads of the add pipeline (u_addpipe/net8152) with 21 ps at its output and up to
# 373 ps at the far loads after routing, against the 320 ps limit, while the repair's estimate put
# every pin under 272 ps. Every net of at most 79 loads met the limit after the route.
set eco_max_fanout 80

# Flavour swaps alone close the routed design when they leave setup at the final margin and hold
# at this margin, moving hold-path cells one flavour slower only with this much setup slack
set eco_swap_hold_margin 2
set eco_swap_setup_guard 20
