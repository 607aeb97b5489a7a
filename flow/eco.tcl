# Timing ECO on the routed database

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/settings/cts.tcl
source $::env(PROJECT_ROOT)/flow/settings/route.tcl
source $::env(PROJECT_ROOT)/flow/settings/eco.tcl
open_stage 6_route.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc_func

proc extract_and_read {name} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Signature of every cell, to count what the repair changed
proc cell_signatures {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Timing on the router's wires
extract_and_read 6_eco_start
puts "Timing on the routed database, extracted"
report_corners

set cells_before [cell_signatures]

# Repair on extracted parasitics. No global route is loaded here: after read_db, an incremental
# global route holds no routes, and repair_timing then stops with RSZ-0074 on the first net it
# buffers. Slew is repaired first: 52 pins read over the limit on the extracted wires of run 05.
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Count what the repair changed
set touched 0
set cells_after [cell_signatures]
dict for {name signature} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $signature} {
    incr touched
  }
}
puts "ECO: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, $touched cells new or changed"

# Route again from scratch. With the old wires kept and fresh guides, the detailed router read
# 1.7 million violations in its first pass of run 05's eco (routing only the 480 touched nets).
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -resistance_aware -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $build_dir/6_eco_congestion.rpt
global_connect
repair_antennas -iterations $antenna_iterations

# Detailed route
detailed_route -output_drc $build_dir/6_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/6_eco_antennas.rpt

report_design_area
close_stage 6_eco.odb
write_def $build_dir/6_eco.def

# Extracted timing after the ECO, once the database and DEF are written
extract_and_read 6_eco
puts "Timing after the ECO, extracted"
report_corners
