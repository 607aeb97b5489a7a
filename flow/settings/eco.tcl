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

# Window of the clk register arrivals at SS about their mean, on the route stage's extraction.
# Beyond it the eco stage takes leaf delay cells away from late registers and puts a cell in front
# of early ones, in up to this many passes (see flow/clock_balance.tcl). Run 10's bulk lay 23 ps
# below and 22 ps above the mean, and its tails reached 408.8 and 492.9 ps about 448.4 ps.
set eco_clock_below 25
set eco_clock_above 20
set eco_clock_passes 2
set eco_clock_cell BUFx2_ASAP7_75t_R
set eco_clock_step 25
