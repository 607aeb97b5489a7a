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

# Mean location of some pins, in database units
proc centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach macro [find_macros] {
  set pins [lmap name $macro_clock_pins {$macro findITerm $name}]
  lassign [centroid $pins] x y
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

# Put a root buffer of the same size right at each clock pin, so that whatever drives the pins
# from outside sees the same small load on both and delays both trees alike. The clk port
# otherwise drove 84 um of wire to the tree's first buffer, 15 fF against 1 fF on s_axi_aclk.
foreach port {clk s_axi_aclk} {
  set term [$block findBTerm $port]
  lassign [$term getFirstPinLocation] found x y
  insert_buffer -buffer_cell $clock_root_buffer -net [[$term getNet] getName] \
    -location [list [microns $x] [microns $y]] -buffer_name clkroot_$port
}

# Propagated clocks from here on. Estimate the wires only once the clocks propagate, since the
# estimate leaves ideal clock nets without parasitics.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move each macro's clock buffer up the tree until the macro is clocked a little before the mean
# register. Hung above the nearest register leaf, the macros were clocked 45 to 65 ps after the
# mean, which cost about 300 hold buffers on their data inputs, and an early macro clock also
# leaves the read path more time.
proc pin_arrival {name} {
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  return [expr {[dict get $found clk slow] * 1e12}]
}

proc macro_offset {macro mean} {
  global macro_clock_pins
  set times [lmap name $macro_clock_pins {pin_arrival [$macro getName]/$name}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
}

# Each level up the tree takes 40 to 50 ps off, but the wire from a higher level to the macro adds
# back a part that no estimate from the nearest leaf gives, so every macro is timed on each of the
# levels nearest its leaf, all macros at once, and hung on the level nearest the target.
set levels {}
foreach macro [find_macros] {
  set input [input_pin [$block findInst clkmacro_[string map {/ _} [$macro getName]]]]
  set net [$input getNet]
  set candidates {}
  while {[llength $candidates] < $macro_tap_levels && ![llength [$net getBTerms]]} {
    lappend candidates $net
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match clkroot_* [$driver getName]]} {
      break
    }
    set net [[input_pin $driver] getNet]
  }
  dict set levels [$macro getName] $candidates
}
set offsets {}
for {set level 0} {$level < $macro_tap_levels} {incr level} {
  foreach macro [find_macros] {
    set candidates [dict get $levels [$macro getName]]
    set input [input_pin [$block findInst clkmacro_[string map {/ _} [$macro getName]]]]
    $input disconnect
    $input connect [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]]
  }
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk slow]
  foreach macro [find_macros] {
    set offset [macro_offset $macro $register_mean]
    dict set offsets [$macro getName] $level $offset
    puts [format "Macro %s, level %d above its leaf: clocked %.1f ps after the register mean" [$macro getName] \
      $level $offset]
  }
}
foreach macro [find_macros] {
  set best 0
  dict for {level offset} [dict get $offsets [$macro getName]] {
    if {abs($offset - $macro_clock_offset) < abs([dict get $offsets [$macro getName] $best] - $macro_clock_offset)} {
      set best $level
    }
  }
  set candidates [dict get $levels [$macro getName]]
  set input [input_pin [$block findInst clkmacro_[string map {/ _} [$macro getName]]]]
  $input disconnect
  $input connect [lindex $candidates [expr {min($best, [llength $candidates] - 1)}]]
}
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
foreach macro [find_macros] {
  puts [format "Macro %s clocked %.1f ps after the register mean" [$macro getName] [macro_offset $macro $register_mean]]
}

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

# A leaf buffer whose registers are all early is delayed at its input, where a small cell adds
# 20 to 25 ps, fine enough for a narrow window. Registers on a leaf net that also serves others, or
# hung from a clock gate, get a larger cell beside them. No leaf is delayed past the latest
# arrival, and the first guess of each step is high, since the next round measures it.
proc delay_early_leaves {latest target tolerance rounds} {
  global leaf_delay_buffer leaf_delay_step leaf_input_buffer leaf_input_step
  set block [ord::get_db_block]
  set inserted 0
  set steps {}
  set before {}
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [register_arrivals clk slow]

    # Delay of one cell, as measured on each pin delayed in the last round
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
    dict for {net_name members} $groups {
      set net [$block findNet $net_name]
      set pins [lmap member $members {lindex $member 0}]
      set load_pins [lmap member $members {lindex $member 2}]
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set last [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      set driver [[$net getFirstOutput] getInst]
      set loads [llength [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; set pin}]]
      set at_input [expr {[regexp {^BUF} [[$driver getMaster] getName]] && $loads == [llength $pins]}]
      set step [expr {$at_input ? $leaf_input_step : $leaf_delay_step}]
      foreach name $load_pins {
        if {[dict exists $steps $name]} { set step [dict get $steps $name] }
      }
      set step [expr {max($step, 1.0)}]
      set count [expr {min(max(1, round(($target - $mean) / $step)), int(($latest - $last) / $step))}]
      if {$count < 1} {
        continue
      }
      if {$at_input} {
        set input [input_pin $driver]
        lassign [$input getAvgXY] found x y
        set location [list [microns $x] [microns $y]]
        set pin_name "[$driver getName]/[[$input getMTerm] getName]"
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $leaf_input_buffer -net [[$input getNet] getName] -load_pins [list $pin_name] \
            -location $location -buffer_name clkdly_$inserted -net_name clkdly_${inserted}_net
          incr inserted
          incr added
        }
      } else {
        lassign [centroid $pins] x y
        set location [list [microns $x] [microns $y]]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $leaf_delay_buffer -net $net_name -load_pins $load_pins -location $location \
            -buffer_name clkdly_$inserted -net_name clkdly_${inserted}_net
          set net_name [[[lindex $pins 0] getNet] getName]
          incr inserted
          incr added
        }
      }
      foreach member $members {
        lappend before [lindex $member 2] $count
        dict set before_arrival [lindex $member 2] [lindex $member 1]
      }
    }
    estimate_parasitics -placement
    set after [lsort -real [lmap entry [dict values [register_arrivals clk slow]] {lindex $entry 1}]]
    puts [format "Leaf delay round %d: %d cells, clk arrival min %.1f, max %.1f ps" $round $added \
      [lindex $after 0] [lindex $after end]]
    if {!$added} break
  }
  return $inserted
}

set latest [tcl::mathfunc::max {*}[lmap entry [dict values [register_arrivals clk slow]] {lindex $entry 1}]]
set delay_cells [delay_early_leaves $latest [expr {$latest - $leaf_delay_below_latest}] $leaf_delay_tolerance \
  $leaf_delay_rounds]
puts "Inserted $delay_cells leaf delay cells"

# Worst slack of the register paths between the two clocks, in each direction, check and corner.
# Port paths are left out, since their budgets follow the tree only once the SDC is read again.
proc crossing_slacks {} {
  set slacks {}
  foreach {from to} {clk aclk aclk clk} {
    foreach {check delay} {setup max hold min} {
      foreach corner {slow fast} {
        set paths [find_timing_paths -from [all_registers -clock [get_clocks $from] -clock_pins] \
          -to [all_registers -clock [get_clocks $to] -data_pins] -path_delay $delay -scenes $corner \
          -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : inf}]
        dict set slacks $from,$check,$corner $slack
      }
    }
  }
  return $slacks
}

proc report_crossings {title slacks} {
  puts "Crossings $title"
  dict for {key slack} $slacks {
    puts [format "  %-18s %.1f ps" $key $slack]
  }
}

# Balance the two trees on the crossings. Every AXI register exchanges data with the core, and
# the top may deliver the two edges 20 ps apart either way, so aclk is delayed (or clk, for a
# negative count) by the number of root buffers that leaves the worst crossing slack of either
# direction, setup or hold, at either corner the largest. Each buffer's delay is measured at
# both corners, since one count has to suit both.
proc worst_crossing {slacks steps count} {
  set worst inf
  dict for {key slack} $slacks {
    lassign [split $key ,] from check corner
    set sign [expr {($from eq "clk") == ($check eq "setup") ? 1 : -1}]
    set worst [expr {min($worst, $slack + $sign * $count * [dict get $steps $corner])}]
  }
  return $worst
}

proc only_load {net} {
  set loads [lmap pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    $pin getInst
  }]
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}

proc root_buffer {port} {
  return [only_load [[[ord::get_db_block] findBTerm $port] getNet]]
}

# The tool appends a number to each name given to insert_buffer
set balance_cells 0
proc insert_root_buffers {port count} {
  global balance_buffer balance_cells
  set block [ord::get_db_block]
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  for {set i 0} {$i < $count} {incr i} {
    set net [[[root_buffer $port] getFirstOutput] getNet]
    insert_buffer -buffer_cell $balance_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name clkbal_${port}_$balance_cells
    incr balance_cells
  }
  estimate_parasitics -placement
}

# Take the first delay cell after a root buffer out, by moving its loads onto the root's net
proc remove_root_buffer {port} {
  set block [ord::get_db_block]
  set inst [only_load [[[root_buffer $port] getFirstOutput] getNet]]
  if {![string match clkbal_* [$inst getName]]} {
    error "no delay cell after the root buffer of $port"
  }
  set input [[input_pin $inst] getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

close_stage 5_cts_tree.odb
set before [crossing_slacks]
report_crossings "before balancing" $before
set arrivals_before [lmap corner {slow fast} {mean_clock_arrival aclk $corner}]
insert_root_buffers s_axi_aclk 1
set arrivals_after [lmap corner {slow fast} {mean_clock_arrival aclk $corner}]
set steps {}
foreach corner {slow fast} before_time $arrivals_before after_time $arrivals_after {
  dict set steps $corner [expr {$after_time - $before_time}]
  puts [format "Root delay cell at the %s corner: %.1f ps" $corner [dict get $steps $corner]]
}
set best 0
set best_slack [worst_crossing $before $steps 0]
for {set count -$balance_range} {$count <= $balance_range} {incr count} {
  set slack [worst_crossing $before $steps $count]
  puts [format "  %d delay cells on aclk: worst crossing slack %.1f ps" $count $slack]
  if {$slack > $best_slack + 0.1} {
    set best $count
    set best_slack $slack
  }
}
puts [format "Balance: %d delay cells on aclk predicted, worst crossing slack %.1f ps" $best $best_slack]
if {$best > 0} {
  insert_root_buffers s_axi_aclk [expr {$best - 1}]
} else {
  remove_root_buffer s_axi_aclk
  insert_root_buffers clk [expr {-$best}]
}

# Correct the count by one cell at a time on the timing itself
proc worst_slack {slacks} {
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}
if {$best > 0} {
  set slack [worst_slack [crossing_slacks]]
  foreach direction {1 -1} {
    while {$best + $direction >= 1} {
      if {$direction > 0} {
        insert_root_buffers s_axi_aclk 1
      } else {
        remove_root_buffer s_axi_aclk
      }
      set trial [worst_slack [crossing_slacks]]
      puts [format "  %d delay cells on aclk: worst crossing slack %.1f ps" [expr {$best + $direction}] $trial]
      if {$trial <= $slack + 0.1} {
        if {$direction > 0} {
          remove_root_buffer s_axi_aclk
        } else {
          insert_root_buffers s_axi_aclk 1
        }
        break
      }
      incr best $direction
      set slack $trial
    }
  }
}
report_crossings "with $best delay cells on aclk" [crossing_slacks]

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
