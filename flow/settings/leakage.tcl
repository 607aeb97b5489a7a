# Leakage recovery settings, times in ps

# A cell moves one flavour slower when its worst pin has this much setup slack
set swap_margin 40

# Swapped cells whose slack falls under this go back
set final_margin 5
set revert_rounds 6

# Rounds of take-backs along the worst paths
set path_rounds 20
set paths_per_round 100

# A cell whose pins' slew at the slow corner reaches this keeps its flavour, as the slower flavour
# drives its net more weakly (the limit is 320 ps). Run 06's recovery took the slew misses from 34
# to 60 pins.
set slew_guard 240

# Rounds of the speed step, which moves the cells of setup paths under final_margin to SLVT
set speed_rounds 6

# Setup uncertainty that the closing stages add to the SDC's on the paths between clk and aclk.
# The crossing check times the root buffers at the ends of the clock pins' transition band, on top
# of the SDC's 8 ps allowance for them, and in run 10 a crossing lost 5.6 ps of setup between the
# drivers and a mixed pair of band ends (10 ps at one pin, 30 ps at the other): closed to +5.0 ps
# with the drivers, the check read -0.33 ps. So the eco, leakage and speed stages close the
# crossings with the allowance once more, and take it off where their slack is compared with
# sign-off's.
set crossing_setup_margin 8
