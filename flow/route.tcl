# Routing stage

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/settings/cts.tcl
source $::env(PROJECT_ROOT)/flow/settings/route.tcl
open_stage 5_cts.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Propagated clocks, with port budgets from the built tree. The clocks propagate before the
# estimate, which otherwise leaves the ideal clock nets without parasitics.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $sdc_func

# Buffer the scan enable. The functional SDC holds scan_en at 0, so buffer_ports and the repairs
# before routing never saw its 9,151 loads on the port.
set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
lassign [[lindex [$scan_net getBTerms] 0] getFirstPinLocation] found x y
insert_buffer -buffer_cell $port_buffer -net [$scan_net getName] -location [list [microns $x] [microns $y]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

# One tie cell for each constant input. Synthesis left 16 tie cells driving 741 pins across the
# multiplier, with input slews near 570 ps.
foreach {cell port} $tie_cells {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}
detailed_placement
check_placement -verbose

# Global route
pin_access

# Resistance-aware layer assignment, with the most critical tenth of the nets routed first. On the
# tree of run 04 it took the slow-corner WNS at global route from -151 to -39 ps and TNS from
# -56.6 to -6.3 ns, since the plain router left long critical nets on M2 and M3. Incremental
# global routing stops with GRT-0229 in this mode, so each repair is followed by a full route.
proc route_globally {report} {
  global build_dir critical_nets_percentage
  global_route -resistance_aware -critical_nets_percentage $critical_nets_percentage \
    -congestion_report_file $build_dir/$report -verbose
  estimate_parasitics -global_routing
}

route_globally 6_congestion.rpt
puts "Timing at global route"
report_corners

# Repair on global-route parasitics. Slew and capacitance get a margin, since run 08's detailed
# route left 56 pins over the slew limit that the global route had seen clean.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_utilization $max_utilization
detailed_placement
route_globally 6_congestion_design.rpt
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Repair slew again, since the timing repair removes and resizes buffers. Run 09 left 118 pins
# over the limit after detailed route, up to 440 ps, on nets that the timing repair had changed.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect
route_globally 6_congestion_timing.rpt
puts "Timing after repair at global route"
report_corners
puts "Electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# Antennas
repair_antennas -iterations $antenna_iterations
check_antennas

# Detailed route within the layers set above. The reserved M7 tracks are obstructions from the
# floorplan, and supplies are fixed special wires, so the router keeps off both.
detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/6_antennas.rpt

report_design_area
close_stage 6_route.odb
write_def $build_dir/6_route.def

# Timing on extracted parasitics, after the database and DEF are written, since extraction drops
# the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}
puts "Timing after detailed route, extracted"
report_corners
