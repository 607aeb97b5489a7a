# Detailed route of the ECO

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/settings/cts.tcl
source $::env(PROJECT_ROOT)/flow/settings/route.tcl
source $::env(PROJECT_ROOT)/flow/settings/eco.tcl
open_routed 6_eco_repaired.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Unroute every signal net, which keeps the guides
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO route: wires of $unrouted nets removed; their guides stay"

# Route
detailed_route -output_drc $build_dir/6_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/6_eco_antennas.rpt

# Stop on any violation left by the router
set violations 0
set report [open $build_dir/6_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "ECO route: $violations router violations"
if {$violations} {
  error "eco route: $violations router violations left"
}
report_design_area

close_stage 6_eco_routed.odb

# Extract once the database is written, since extraction drops the router's patches
extract_and_read 6_eco
puts "Timing after the ECO route, extracted"
report_corners
puts "Electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
