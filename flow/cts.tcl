# Clock tree stage

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/settings/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/settings/cts.tcl
open_stage 4_place.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The platform's clock wire is 51 ohm/um, which the tree would then over-buffer. Clock nets run
# mostly on M5, at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the macros off the clock. The tree builder would otherwise put them on a macro tree of
# their own, clocked about 150 ps ahead of the registers.
set macro_clocks {}
foreach macro [find_macros] {
  foreach name $macro_clock_pins {
    set pin [$macro findITerm $name]
    dict set macro_clocks [$macro getName] [[lindex [[$pin getNet] getBTerms] 0] getName]
    $pin disconnect
  }
}
puts "Disconnected the clock pins of [dict size $macro_clocks] macros"

# Clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets

# Hang each macro's clock pins on a buffer of their own, driven from the net above the nearest
# ungated register leaf. A macro clock pin loads as much as 25 registers, too much for a leaf.
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[input_pin [$driver getInst]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc input_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  error "[$inst getName] has no input"
}

proc nearest_leaf {x y port} {
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set registers 0
    foreach load [$net getITerms] {
      if {[string match *DF* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance && [clock_port $net] eq $port} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated register leaf of $port found"
  }
  return [list $best $best_distance]
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach macro [find_macros] {
  set pins [lmap name $macro_clock_pins {$macro findITerm $name}]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  lassign [nearest_leaf $x $y [dict get $macro_clocks [$macro getName]]] leaf distance
  set name [string map {/ _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkmacro_$name]
  set net [odb::dbNet_create $block clkmacro_${name}_net]
  $net setSigType CLOCK
  [input_pin $buffer] connect [[input_pin $leaf] getNet]
  [$buffer getFirstOutput] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock buffer for %s beside leaf %s, %.1f um away" [$macro getName] [$leaf getName] \
    [microns $distance]]
}

# Propagated clocks from here on. Estimate the wires only once the clocks propagate, since the
# estimate leaves ideal clock nets without parasitics.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the early register leaves of clk. The tree builder balances the subtrees under the 82
# clock gates only coarsely, which spread the register arrivals over 156 ps; each early leaf's
# registers get their own chain of delay buffers until they lie near the late end.
proc register_arrivals {clock corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set arrival [expr {[dict get $corners $corner] * 1e12}]
    dict set found [sta::get_full_name $pin] [list [sta::sta_to_db_pin $pin] $arrival]
  }
  return $found
}

proc delay_early_leaves {target tolerance buffer_cell rounds} {
  set block [ord::get_db_block]
  set inserted 0
  set steps {}
  set before {}
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [register_arrivals clk slow]

    # Delay of one buffer, as measured on each pin delayed in the last round
    foreach {name count} $before {
      set step [expr {([lindex [dict get $arrivals $name] 1] - [dict get $before_arrival $name]) / $count}]
      dict set steps $name $step
    }

    # Early pins by leaf net
    set groups {}
    dict for {name entry} $arrivals {
      lassign $entry pin arrival
      if {$arrival < $target - $tolerance} {
        dict lappend groups [[$pin getNet] getName] [list $pin $arrival $name]
      }
    }
    set before {}
    set before_arrival {}
    set added 0
    dict for {net members} $groups {
      set pins [lmap member $members {lindex $member 0}]
      set load_pins [lmap member $members {lindex $member 2}]
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set step 0.0
      foreach name $load_pins {
        if {[dict exists $steps $name]} { set step [expr {max($step, [dict get $steps $name])}] }
      }
      set count [expr {$step > 1.0 ? max(1, int(($target - $mean) / $step)) : 1}]
      set x 0
      set y 0
      foreach pin $pins {
        lassign [$pin getAvgXY] found px py
        set x [expr {$x + $px / [llength $pins]}]
        set y [expr {$y + $py / [llength $pins]}]
      }
      set location [list [microns $x] [microns $y]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $load_pins -location $location \
          -buffer_name clkdly_$inserted -net_name clkdly_${inserted}_net
        set net [[[lindex $pins 0] getNet] getName]
        incr inserted
        incr added
      }
      foreach member $members {
        lappend before [lindex $member 2] $count
        dict set before_arrival [lindex $member 2] [lindex $member 1]
      }
    }
    estimate_parasitics -placement
    set after [lsort -real [lmap entry [dict values [register_arrivals clk slow]] {lindex $entry 1}]]
    puts [format "Leaf delay round %d: %d buffers, clk arrival min %.1f, max %.1f ps" $round $added \
      [lindex $after 0] [lindex $after end]]
    if {!$added} break
  }
  return $inserted
}

set latest [tcl::mathfunc::max {*}[lmap entry [dict values [register_arrivals clk slow]] {lindex $entry 1}]]
set delay_cells [delay_early_leaves [expr {$latest - $leaf_delay_below_latest}] $leaf_delay_tolerance \
  $leaf_delay_buffer $leaf_delay_rounds]
puts "Inserted $delay_cells leaf delay cells"

# Balance the two trees. Every AXI register exchanges data with the core, so the earlier clock
# gets buffers at its root until the mean arrivals at the slow corner agree.
proc root_net {clock} {
  set port [[ord::get_db_block] findBTerm [sta::get_name [lindex [[sta::find_clock $clock] sources] 0]]]
  return [[$port getNet] getName]
}

set step 0
set inserted 0
for {set round 0} {$round < 10} {incr round} {
  set clk_latency [mean_clock_arrival clk slow]
  set aclk_latency [mean_clock_arrival aclk slow]
  puts [format "Mean register clock arrival, slow corner: clk %.1f ps, aclk %.1f ps" $clk_latency $aclk_latency]
  set gap [expr {abs($clk_latency - $aclk_latency)}]
  if {$round > 0} {
    set step [expr {($last_gap - $gap) / $count}]
  }
  if {$gap <= $balance_tolerance || ($step > 0 && $gap <= $step / 2)} {
    break
  }

  # Insert one cell first to learn its delay, then as many as the gap needs
  set count [expr {$step > 0 ? max(1, round($gap / $step)) : 1}]
  set early [expr {$clk_latency < $aclk_latency ? "clk" : "aclk"}]
  set net [$block findNet [root_net $early]]
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $balance_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name clkbal_${early}_$inserted
    incr inserted
  }
  set last_gap $gap
  estimate_parasitics -placement
}
if {$round == 10} {
  error "the clk and aclk trees did not balance"
}
puts "Inserted $inserted balancing cells"

read_sdc $sdc_func
estimate_parasitics -placement

# Register clock arrivals and slack by corner
proc report_clock_arrivals {} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set times [lsort -real [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "Clock %s, %s corner: %d register pins, arrival min %.1f ps, mean %.1f ps, max %.1f ps" \
        $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end]]
    }
  }
}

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

puts "Timing after the tree"
report_clock_arrivals
report_corners

# Setup and hold repair at both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization


# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Results
estimate_parasitics -placement
puts "Timing after repair"
report_clock_arrivals
report_corners
report_clock_skew -setup
report_clock_skew -hold
report_cts
report_design_area

# Clock-pin slew at the slow corner, which bounds the typical one
set worst_slew 0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set name [sta::get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts [format "Worst register clock-pin slew, slow corner: %.1f ps at %s (typical limit %d ps)" $worst_slew \
  $worst_pin $clock_slew_limit]

close_stage 5_cts.odb
