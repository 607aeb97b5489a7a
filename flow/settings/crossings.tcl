# Clock crossing check settings, times in ps

# Transitions the top may deliver at the clk and s_axi_aclk pins, lowest and highest
set clock_pin_transition_band {10 30}
