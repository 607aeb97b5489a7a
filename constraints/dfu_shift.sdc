# Scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Allow the top 20 ps between the rising edges at the two clock pins, either way, and 8 ps more
# for the root buffers, whose delay at SS differs by up to 7.5 ps between pin transitions of 10 and
# 30 ps. Inter-clock uncertainty replaces each clock's own, so the values carry the 30 and 8 ps
# above as well.
set_clock_uncertainty -from clk -to aclk -setup 58
set_clock_uncertainty -from aclk -to clk -setup 58
set_clock_uncertainty -from clk -to aclk -hold 36
set_clock_uncertainty -from aclk -to clk -hold 36

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan enable high so that every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have only a typical Liberty view, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set aclk_arrival [at_mean_arrival aclk]

# Scan chain 15 holds the AXI registers and shifts on aclk. The chains never mix the two clocks.
set aclk_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready scan_in[15]}]
set aclk_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* scan_out[15]}]
set_input_delay {*}$aclk_arrival -max 4000 $aclk_inputs
set_input_delay {*}$aclk_arrival -min 0 $aclk_inputs
set_output_delay {*}$aclk_arrival -max 4000 $aclk_outputs
set_output_delay {*}$aclk_arrival -min 0 $aclk_outputs

set clk_scan_inputs {}
set clk_scan_outputs {}
for {set i 0} {$i < 15} {incr i} {
  lappend clk_scan_inputs "scan_in\[$i\]"
  lappend clk_scan_outputs "scan_out\[$i\]"
}
set clk_inputs [get_ports [list rst_n iss_valid iss_op* iss_fmt iss_rm* iss_thread iss_src* iss_dst* iss_tag* ld_* st_valid st_src* scan_en {*}$clk_scan_inputs]]
set clk_outputs [get_ports [list iss_ready iss_md_ready cmp_* st_data_valid st_data* {*}$clk_scan_outputs]]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs
