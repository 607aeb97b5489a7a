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

set cells_before [cell_signatures]
set nets_before [net_signatures]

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

# Take the wires off the signal nets of the cells beside each new or changed cell as well, since
# those cells' pin access changes with their neighbours. With only the changed nets unrouted, the
# router stopped 27 minutes into its first iteration on a scan-enable pin beside a new cell, which
# no longer had an access point for its kept wire (DRT-1231, run 07).
source $::env(PROJECT_ROOT)/flow/clock_network.tcl
set clock_nets {}
foreach name [dict keys [clock_network]] {
  foreach pin [[$block findInst $name] getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      dict set clock_nets [[$pin getNet] getName] 1
    }
  }
}
foreach port {clk s_axi_aclk} {
  dict set clock_nets [[[$block findBTerm $port] getNet] getName] 1
}
set bin [database_units 2.0]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend bins $x,[expr {[$box yMin] / $bin}] $inst
  }
}
set halo [database_units $eco_neighbour_halo]
set neighbours {}
foreach name [dict keys $changed_cells] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin - 1}]} {$y <= $y1 / $bin + 1} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach inst [dict get $bins $x,$y] {
        set other [$inst getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
          dict set neighbours [$inst getName] 1
        }
      }
    }
  }
}
set ripped 0
foreach name [dict keys $neighbours] {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
}
puts "ECO: [dict size $neighbours] cells beside the changed ones; wires of $ripped more nets removed"

# Global route skips every net that has wires, so it routes the unrouted nets alone and gives them
# fresh guides. Every other net keeps its wires and the guides it was routed on.
global_route -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $build_dir/6_eco_congestion.rpt -verbose
close_stage 6_eco_repaired.odb
