# Routing stage

source $::env(PROJECT_ROOT)/flow/common.tcl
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

# Global route
proc report_corners {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

pin_access
global_route -congestion_report_file $build_dir/6_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Timing at global route"
report_corners

# Repair on global-route parasitics
repair_design -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts "Timing after repair at global route"
report_corners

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
