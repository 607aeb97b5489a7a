# Detailed route of the ECO

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/settings/cts.tcl
source $::env(PROJECT_ROOT)/flow/settings/route.tcl
source $::env(PROJECT_ROOT)/flow/settings/eco.tcl
open_routed 6_eco_repaired.odb

set block [ord::get_db_block]
set mode $::env(ECO_ROUTE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Unroute the nets of pins that a failed incremental attempt found without an access point
if {$mode eq "incremental" && [info exists ::env(ECO_RIP_PINS)]} {
  set ripped 0
  foreach name [split $::env(ECO_RIP_PINS)] {
    if {$name eq ""} {
      continue
    }
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [set pin [$inst findITerm [string range $name [expr {$split + 1}] end]]] eq "NULL"} {
      error "eco route: pin $name not found"
    }
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "ECO route: wires of $ripped nets removed for pins without access"
}

# Unroute every signal net for the full route, which keeps the guides
if {$mode eq "full"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "ECO route: wires of $unrouted nets removed; their guides stay"
}

# Route
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr routed
  }
}
puts "ECO route ($mode): $routed nets keep their wires, $unrouted to route"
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
