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

# Move registers into [mean - below, mean + above]. Returns the number of cells removed and added.
proc balance_clock_leaves {below above cell step} {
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
  # drives stays above the window's low end without it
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
    puts [format "Clock balance: %s in front of %d registers from %.1f ps" $name [llength $members] \
      [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]]
    incr added
  }

  set values [lmap entry [dict values [balance_register_arrivals]] {lindex $entry 1}]
  puts [format "Clock balance: %d delay cells taken away, %d added; clk arrivals now %.1f to %.1f ps (new nets without wires)" \
    $removed $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return [expr {$removed + $added}]
}
