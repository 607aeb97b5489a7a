# Floorplan settings, lengths in um

# Core from the placed trial design (run 02: 12,775 um2 of standard cells, taps and macros) at 54%
# utilization and 1.4 to 1: 481 rows of 0.27 um and 3,367 sites of 0.054 um
set core_width 181.818
set core_height 129.87
set core_margin 2.16

# Targets for the floorplan check
set target_utilization 0.54
set utilization_tolerance 0.06
set target_aspect_ratio 1.4
set aspect_ratio_tolerance 0.05

# Register-file column, west third
set macro_halo 2.16
set strip_width 9.72
set spine_width 28.08
set macro_south 2.16
set macro_pitch 34.56
set macro_order {a b s}

# Routing layers
set max_routing_layer M7
set min_routing_layer M2
set reserved_layer M7
set reserved_track_period 3

# Pin groups by edge, each listed from the edge's start
set pin_pitch_west 0.384
set pin_pitch_south 0.192
set pin_pitch_north 0.192
set pin_pitch_east 1.92
set west_pins {
  {cmp_valid cmp_tag cmp_thread cmp_cc cmp_flags cmp_trap}
  {rst_n clk}
  {iss_valid iss_ready iss_md_ready iss_op iss_fmt iss_rm iss_thread iss_srca iss_srcb iss_dst iss_tag}
}
set south_pins {
  {ld_valid ld_dst ld_data}
  {st_valid st_src st_data_valid st_data}
}
set north_pins {
  {s_axi_aclk s_axi_aresetn}
  {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp}
  {s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}
}
set east_pins {
  {scan_en scan_in scan_out}
}
set pin_layers {west M4 east M4 south M5 north M5}

# Centre of each edge's pins, from the die origin
set west_pin_center 66.0
set south_pin_center 34.29
set north_pin_center 95.0
set east_pin_center 66.0
