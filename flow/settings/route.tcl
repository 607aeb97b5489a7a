# Routing settings, times in ps

# Layers and global-route capacity reductions
set clock_min_routing_layer M4
set layer_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Share of nets routed first by criticality
set critical_nets_percentage 10

# Timing repair at global route, slew and capacitance margins in percent of the limit
set setup_margin 0
set slew_margin 15
set hold_margin 10
set max_utilization 80

# Antenna repair
set antenna_iterations 5

# Scan enable port buffer and tie cells
set port_buffer BUFx4_ASAP7_75t_R
set tie_cells {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H}
set tie_separation 0.5
