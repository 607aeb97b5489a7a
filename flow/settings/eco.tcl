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
# every pin under 272 ps. With a limit of 80, an eco trial on run 10's routed database left a
# BUFx24 with 70 loads (u_regfile/g_queue[1].u_wrq/net7103) at up to 338 ps at FF after the route.
# The wire's share of that slew grows with the net's span times its load. With 48 loads in place
# of 70 spread alike, the load is 0.69 of it and the span about 0.83, which scales 338 ps to about
# 190 ps (an estimate, not a measurement).
set eco_max_fanout 48

# Hold margin of the flavour swaps after the eco stage's route. The flow times SS and FF only; in
# sign-off of commit 667720c's final database, hold at TT (-4.4 ps) lay between SS's (-1.2 ps) and
# FF's (-4.8 ps) on one path.
set eco_route_hold_margin 4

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
# Cells put in front of early registers: the smallest that drives at most twice its strength in
# loads, as a delay cell taken away may leave (flow/clock_balance.tcl). A BUFx2 in front of 12
# registers read 103 ps of clock slew at SS with placement parasitics, in a dry run of the balance
# on run 11's clock tree database.
set eco_clock_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set eco_clock_step 25
