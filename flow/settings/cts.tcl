# Clock tree settings, times in ps

# Tree cells and wires
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_wire_layer M5
set cluster_size 12
set cluster_diameter 20
set buffer_distance 30
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_R

# Macro clock arrival against the mean register arrival at SS, in ps, and the levels above the
# nearest register leaf that are tried for it
set macro_clock_offset -20
set macro_tap_levels 4

# Leaf delay: register leaves earlier than the latest by more than the sum of both get delay
# cells up to the first figure below the latest
set leaf_delay_below_latest 20
set leaf_delay_tolerance 15
set leaf_delay_rounds 4

# Leaf delay cells: beside the registers, or at a leaf buffer's input, with the delay each is
# taken to add at SS until measured. The first guess should not be low, or leaves overshoot.
set leaf_delay_buffer BUFx4_ASAP7_75t_R
set leaf_delay_step 50
set leaf_input_buffer BUFx2_ASAP7_75t_R
set leaf_input_step 25

# Delay cells after one clock's root buffer, at most this many on either clock
set balance_buffer BUFx2_ASAP7_75t_R
set balance_range 20

# Timing repair
set setup_margin 0
set hold_margin 10
set max_utilization 80

# Clock-pin slew limit at the typical corner
set clock_slew_limit 60
