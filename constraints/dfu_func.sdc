# Functional mode

# Clocks
create_clock -name clk -period 1041.6 [get_ports clk]
create_clock -name aclk -period 2083.2 [get_ports s_axi_aclk]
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

# Scan shift is off in functional mode, which leaves the scan multiplexers on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The crossing check times ideal edges at the clock pins, with the transitions that the top may
# deliver there, by setting clock_pin_transition to a list of pin and transition pairs.
if {[info exists ::clock_pin_transition]} {
  set driven_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni [dict keys $::clock_pin_transition]} {
      lappend driven_inputs $port
    }
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
  dict for {pin transition} $::clock_pin_transition {
    set_input_transition $transition [get_ports $pin]
  }
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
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

set issue_inputs [get_ports -filter "direction == input" iss_*]
set issue_outputs [get_ports -filter "direction == output" iss_*]
set_input_delay {*}$clk_arrival -max 520 $issue_inputs
set_input_delay {*}$clk_arrival -min 0 $issue_inputs
set_output_delay {*}$clk_arrival -max 520 $issue_outputs
set_output_delay {*}$clk_arrival -min 0 $issue_outputs

set completion_outputs [get_ports cmp_*]
set_output_delay {*}$clk_arrival -max 420 $completion_outputs
set_output_delay {*}$clk_arrival -min 0 $completion_outputs

set memory_inputs [get_ports -filter "direction == input" {ld_* st_*}]
set memory_outputs [get_ports -filter "direction == output" {ld_* st_*}]
set_input_delay {*}$clk_arrival -max 470 $memory_inputs
set_input_delay {*}$clk_arrival -min 0 $memory_inputs
set_output_delay {*}$clk_arrival -max 470 $memory_outputs
set_output_delay {*}$clk_arrival -min 0 $memory_outputs

set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$aclk_arrival -max 1000 $axi_inputs
set_input_delay {*}$aclk_arrival -min 0 $axi_inputs
set_output_delay {*}$aclk_arrival -max 1000 $axi_outputs
set_output_delay {*}$aclk_arrival -min 0 $axi_outputs

set control_inputs [get_ports {rst_n scan_en scan_in*}]
set control_outputs [get_ports scan_out*]
set_input_delay {*}$clk_arrival -max 520 $control_inputs
set_input_delay {*}$clk_arrival -min 0 $control_inputs
set_output_delay {*}$clk_arrival -max 520 $control_outputs
set_output_delay {*}$clk_arrival -min 0 $control_outputs
