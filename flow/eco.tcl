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

# Signature of every cell and every signal net, to find what the repair touched
proc cell_signatures {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_signatures {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap pin [$net getITerms] {
      string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
    }]]
    dict set nets [$net getName] $pins
  }
  return $nets
}

# Timing on the router's wires
extract_and_read 6_eco_start
puts "Timing on the routed database, extracted"
report_corners

set cells_before [cell_signatures]
set nets_before [net_signatures]

# Repair on extracted parasitics. No global route is loaded here: after read_db, an incremental
# global route holds no routes, and repair_timing then stops with RSZ-0074 on the first net it
# buffers. Slew is repaired first: 52 pins read over the limit on the extracted wires of run 05.
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Unroute every net whose pins changed or whose cells were resized or moved
set touched {}
set cells_after [cell_signatures]
dict for {name signature} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $signature} {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} [net_signatures] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set added [expr {[dict size $cells_after] - [llength [lmap name [dict keys $cells_after] {
  if {[dict exists $cells_before $name]} { set name } else { continue }
}]]}]
puts "ECO: $added cells added, [dict size $touched] nets touched, $unrouted of them unrouted"

# Guides for the unrouted nets, from a full global route as in the route stage
global_route -resistance_aware -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $build_dir/6_eco_congestion.rpt
global_connect

# Detailed route of the unrouted nets
detailed_route -output_drc $build_dir/6_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/6_eco_antennas.rpt

report_design_area
close_stage 6_eco.odb
write_def $build_dir/6_eco.def

# Extracted timing after the ECO, once the database and DEF are written
extract_and_read 6_eco
puts "Timing after the ECO, extracted"
report_corners
