# Timing ECO on the routed database

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/settings/cts.tcl
source $::env(PROJECT_ROOT)/flow/settings/route.tcl
source $::env(PROJECT_ROOT)/flow/settings/eco.tcl
open_routed 6_route.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc report_electrical {} {
  puts "Electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
    violations"
}

# Signature of every cell: master, location, orientation
proc cell_signatures {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Signature of every signal net: its pins
proc net_signatures {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]
    lappend pins {*}[lmap port [$net getBTerms] {$port getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Timing on the route stage's extraction. Extracting here would drop the router's patches from the
# database that this stage saves, and the kept wires would then miss them (run 08's first attempt:
# the incremental route stopped at a million violations).
read_parasitics_and_constraints $build_dir/6_route.spef
puts "Timing on the routed database, extracted"
report_corners
report_electrical

file delete -force $build_dir/6_eco.odb $build_dir/6_eco_repaired.odb

# Close by flavour swaps first, which keep every footprint and wire, so that nothing is routed
# again: cells of setup paths and drivers of slew violators to SLVT, then cells of hold paths one
# flavour slower where setup allows it.
source $::env(PROJECT_ROOT)/flow/settings/leakage.tcl
source $::env(PROJECT_ROOT)/flow/speed_step.tcl
crossing_margin 1
# A clk tree whose routed arrivals spread beyond the window is balanced at its leaves, which
# needs a new route, so the swaps are not tried then.
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
set spread [balance_spread]
set balance_clock [expr {$spread > $eco_clock_below + $eco_clock_above}]
set faster {}
set slower {}
if {$balance_clock} {
  puts [format "ECO: clk arrivals spread over %.1f ps, beyond the window of %.1f ps, so the clock is balanced and every net routed again" \
    $spread [expr {$eco_clock_below + $eco_clock_above}]]
} else {
  set faster [speed_step $build_dir/6_route.spef]
  set slower [hold_step $build_dir/6_route.spef $eco_swap_hold_margin $eco_swap_setup_guard $speed_rounds]
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
  }]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "ECO swaps: %d cells to SLVT, %d one flavour slower; setup WNS %.1f ps, hold WNS %.1f ps,\
    %d slew or capacitance violations" [dict size $faster] [dict size $slower] $setup $hold $electrical]
  if {$setup >= $final_margin && $hold >= 0 && !$electrical} {
    dict for {name master} [dict merge $faster $slower] {
      puts "ECO swap: $name $master -> [[[$block findInst $name] getMaster] getName]"
    }
    crossing_margin 0
    write_worst_endpoints $build_dir/6_eco_worst.tsv 20
    file copy -force $build_dir/6_route.spef $build_dir/6_eco.spef
    close_stage 6_eco.odb
    write_def $build_dir/6_eco.def
    exit
  }
}

# Otherwise take the swaps back, add and resize cells, and route again
puts "ECO: the swaps leave the design open, so cells are added and every net is routed again"
dict for {name master} [dict merge $faster $slower] {
  replace_cell [sta::find_instance $name] $master
}
read_parasitics_and_constraints $build_dir/6_route.spef
crossing_margin 1
report_corners
report_electrical

set cells_before [cell_signatures]
set nets_before [net_signatures]

# Balance the clk tree at its leaves first, so that the repairs see the new arrivals
if {$balance_clock} {
  for {set pass 0} {$pass < $eco_clock_passes} {incr pass} {
    if {![balance_clock_leaves $eco_clock_below $eco_clock_above $eco_clock_cells $eco_clock_step]} break
  }
  report_corners
}

# Repair on extracted parasitics, with each net that the repair changes estimated from its
# placement; the other nets keep their extracted parasitics and their wires. On a routed design,
# repair_timing would estimate changed nets from global routes, which the routed nets don't have:
# global_route skips every net with wires, the router's guides in the database are not trees
# (repair_design stopped on them at once, RSZ-0074, a route found to 1 of 12 pins), and the
# run 06 repair, left without a source, fell back to wire-load models (EST-0027). So the repair
# runs with the placement source, and repair_timing is told the design is not routed while it runs.
# Slew is repaired with a margin, since sign-off extracts on its own.
est::set_parasitics_src placement
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
set_max_fanout $eco_max_fanout [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -max_utilization $max_utilization
puts "Timing after repair_design, changed nets estimated"
report_corners
report_electrical
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
rename design_is_routed {}
rename eco_design_is_routed design_is_routed
puts "Timing after the repair, changed nets estimated"
report_corners
report_electrical

# Legalize the new and resized cells around the others, which stay locked where they were routed
set cells_repaired [cell_signatures]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_repaired $name] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Count what the repair changed, and take the wires off each net whose pins changed or moved
set cells_after [cell_signatures]
set changed_cells {}
dict for {name signature} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $signature} {
    dict set changed_cells $name 1
  }
}
set removed [llength [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]]
set nets_after [net_signatures]
set rerouted 0
dict for {name pins} $nets_after {
  set net [$block findNet $name]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin [$net getITerms] {
      if {[dict exists $changed_cells [[$pin getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$changed} {
    incr rerouted
  }
}
puts "ECO: [dict size $cells_after] cells ([expr {[dict size $cells_after] - [dict size $cells_before]}] net),\
  [dict size $changed_cells] new or changed, $removed removed; $rerouted nets routed again"

# Global route skips every net that has wires, so it routes the unrouted nets alone and gives them
# fresh guides. Every other net keeps its wires and the guides it was routed on.
global_route -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $build_dir/6_eco_congestion.rpt -verbose
close_stage 6_eco_repaired.odb
