# Balance the routed clk tree at its leaves, on extracted parasitics.
#
# The clock tree stage places its leaf delays on placement parasitics. After routing, run 10's
# clk register arrivals at SS ran from 408.8 to 492.9 ps around a mean of 448.4 ps, with the bulk
# between 425 and 470 ps. The early tail was registers without a leaf delay in domains whose other
# registers have one (u_muldiv/u_round/finish_*). The late tail was registers behind three stacked
# delay cells (u_muldiv/operand[90]). This step takes a leaf delay cell away from registers above
# the window and puts one in front of registers below it. Each move is measured on the timer's
# arrivals, and none leaves the window on the other side. New nets have no extracted parasitics
# until they are routed again, so each move is judged with the delay that the cell had, or with
# the step below for a new cell.

# Arrival of the active edge at each clk register pin at the slow corner, in ps, midway between
# early and late, as the SDC's port budgets count it: {name {db_pin arrival}}
proc balance_register_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [sta::get_full_name $pin] [list [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]]
  }
  return $found
}

# Arrival of the rising clk edge at a pin at the slow corner, in ps, midway between early and late
proc balance_pin_arrival {db_pin} {
  set sta_pin [sta::find_pin "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"]
  if {$sta_pin eq "" || $sta_pin eq "NULL"} {
    error "clock_balance: no timer pin for [[$db_pin getInst] getName]"
  }
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    error "clock_balance: no clk arrival at [[$db_pin getInst] getName]"
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Spread of the clk register arrivals, in ps
proc balance_spread {} {
  set values [lmap entry [dict values [balance_register_arrivals]] {lindex $entry 1}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Registers on a net, from their clock pins
proc balance_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Drive strength of a buffer master (BUFx12f_ASAP7_75t_R: 12), or 0 for any other cell
proc balance_buffer_strength {master} {
  if {[regexp {^BUFx(\d+)} $master -> strength]} {
    return $strength
  }
  return 0
}

# Why a delay cell can't be taken away without leaving its registers on a weak or crowded driver,
# or "" where it can. The cell before it must be a buffer at least as strong as the delay cell,
# and must then drive at most twice its strength in loads (24 on a BUFx12, whose tree leaves
# drive up to the cluster size of 12). In an eco trial on run 10's routed database, a delay cell
# taken away hung 43 registers on the cell before it, which left them at 74.4 ps of clock slew at
# TT against the limit of 60 ps; scaled by the load alone, 24 loads would come to about 42 ps.
proc balance_shared_driver {cell input} {
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    return "no input net"
  }
  set upstream [$input_net getFirstOutput]
  if {$upstream eq "NULL"} {
    return "its input net has no cell driver"
  }
  set upstream_master [[[$upstream getInst] getMaster] getName]
  set cell_master [[$cell getMaster] getName]
  set strength [balance_buffer_strength $upstream_master]
  if {$strength < max(1, [balance_buffer_strength $cell_master])} {
    return "driven by $upstream_master, weaker than $cell_master or no buffer"
  }
  set merged [expr {[llength [balance_net_loads $input_net]] - 1 +
                    [llength [balance_net_loads [[$cell findITerm Y] getNet]]]}]
  if {$merged > 2 * $strength} {
    return "$upstream_master would drive $merged loads"
  }
  return ""
}

# Move registers into [mean - below, mean + above]. Returns the number of cells removed and added.
proc balance_clock_leaves {below above cells step} {
  set block [ord::get_db_block]
  set arrivals [balance_register_arrivals]
  set values [lmap entry [dict values $arrivals] {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [expr {$mean - $below}]
  set high [expr {$mean + $above}]
  puts [format "Clock balance: clk arrivals %.1f to %.1f ps, mean %.1f ps, window %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $low $high]
  set by_pin {}
  dict for {name entry} $arrivals {
    dict set by_pin [lindex $entry 0] [lindex $entry 1]
  }

  # Late registers: take away the delay cell that drives them, where every register that it
  # drives stays above the window's low end without it, and where the cell before it can drive
  # them as well (balance_shared_driver)
  set removed 0
  set seen {}
  dict for {name entry} $arrivals {
    lassign $entry pin arrival
    if {$arrival <= $high} continue
    set net [$pin getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    set driver_name [$driver getName]
    if {[dict exists $seen $driver_name] || ![string match clkdly* $driver_name]} continue
    dict set seen $driver_name 1
    set input [$driver findITerm A]
    set reason [balance_shared_driver $driver $input]
    if {$reason ne ""} {
      puts "Clock balance: $driver_name kept ($reason)"
      continue
    }
    set delay [expr {$arrival - [balance_pin_arrival $input]}]
    set loads [balance_net_loads $net]
    set fits 1
    foreach load $loads {
      if {![dict exists $by_pin $load] || [dict get $by_pin $load] - $delay < $low} {
        set fits 0
        break
      }
    }
    if {!$fits} continue
    set input_net [$input getNet]
    foreach load $loads {
      $load disconnect
      $load connect $input_net
    }
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    puts [format "Clock balance: %s taken away (%.1f ps) from %d registers up to %.1f ps" $driver_name $delay \
      [llength $loads] $arrival]
    incr removed
  }

  # Early registers: one delay cell in front of those on each leaf net, where none of them then
  # passes the window's high end
  set added 0
  set groups {}
  dict for {name entry} $arrivals {
    lassign $entry pin arrival
    if {$arrival >= $low} continue
    dict lappend groups [[$pin getNet] getName] [list $pin $arrival $name]
  }
  dict for {net_name members} $groups {
    set last [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    if {$last + $step > $high} continue
    set cell ""
    foreach candidate $cells {
      if {2 * [balance_buffer_strength $candidate] >= [llength $members]} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      puts "Clock balance: [llength $members] early registers on $net_name left, more than any cell may drive"
      continue
    }
    set xs {}
    set ys {}
    foreach member $members {
      lassign [[lindex $member 0] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name clkbal_$added
    insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap member $members {lindex $member 2}] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    puts [format "Clock balance: %s (%s) in front of %d registers from %.1f ps" $name $cell [llength $members] \
      [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]]
    incr added
  }

  set values [lmap entry [dict values [balance_register_arrivals]] {lindex $entry 1}]
  puts [format "Clock balance: %d delay cells taken away, %d added; clk arrivals now %.1f to %.1f ps (new nets without wires)" \
    $removed $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return [expr {$removed + $added}]
}
