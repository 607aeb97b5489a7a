# SLVT step on a routed database

source $::env(PROJECT_ROOT)/flow/clock_network.tcl

# Add crossing_setup_margin to the SDC's setup uncertainty on the paths between the clocks (on 1), or
# set it back to the SDC's (on 0). The values are read from the SDC, where each direction has one
# line; any other count stops the stage.
proc crossing_margin {on} {
  global sdc_func crossing_setup_margin
  set file [open $sdc_func]
  set text [read $file]
  close $file
  set pattern {^\s*set_clock_uncertainty\s+-from\s+(\S+)\s+-to\s+(\S+)\s+-setup\s+([0-9.]+)\s*$}
  set found 0
  foreach {line from to value} [regexp -all -inline -line $pattern $text] {
    set added [expr {$on ? $crossing_setup_margin : 0}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$value + $added}]
    puts "Crossing margin: setup uncertainty from $from to $to [expr {$value + $added}] ps"
    incr found
  }
  if {$found != 2} {
    error "crossing_margin: $found setup uncertainties between clocks in $sdc_func, 2 expected"
  }
}

proc read_spef_corners {spef} {
  global corner_tags
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $spef
  }
}

# Move the cells of setup paths under the margin and the drivers of pins over the slew limit to
# SLVT, which keeps footprints and wires, then take back those on hold paths under the margin.
# Returns the moved cells with their former masters.
proc speed_step {spef} {
  global speed_rounds paths_per_round final_margin revert_rounds
  set clock_cells [clock_network]
  set original {}
  for {set round 0} {$round < $speed_rounds} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $paths_per_round \
                    -endpoint_path_count 1 -slack_max $final_margin] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst eq "NULL" || [$inst isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_cells [$inst getName]] || ![regexp {_ASAP7_75t_(L|R)$} $master]} {
          continue
        }
        set target [regsub {_(L|R)$} $master _SL]
        if {[get_lib_cells -quiet */$target] eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
          continue
        }
        replace_cell [sta::find_instance [$inst getName]] $target
        dict set original [$inst getName] $master
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    read_spef_corners $spef
    puts "Speed round $round: $changed cells to SLVT"
    report_corners
  }
  # Drivers of pins over the slew limit move to SLVT too, which drives harder on the same footprint
  # (run 07 left 8 pins at SS, worst 322.6 ps against 320 ps)
  for {set round 0} {$round < $speed_rounds} {incr round} {
    sta::with_output_to_variable text { report_check_types -max_slew -violators }
    set counted [sta::max_slew_violation_count]
    set changed 0
    set violators 0
    foreach line [split $text "\n"] {
      if {![string match "*(VIOLATED)" $line]} {
        continue
      }
      incr violators
      set sta_pin [sta::find_pin [lindex $line 0]]
      if {$sta_pin eq "" || $sta_pin eq "NULL"} {
        continue
      }
      set pin [sta::sta_to_db_pin $sta_pin]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$pin getNet] getITerms] {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![$driver isOutputSignal] || [dict exists $clock_cells [$inst getName]] ||
            [dict exists $original [$inst getName]] || ![regexp {_ASAP7_75t_(L|R)$} $master]} {
          continue
        }
        set target [regsub {_(L|R)$} $master _SL]
        if {[get_lib_cells -quiet */$target] eq ""} {
          continue
        }
        replace_cell [sta::find_instance [$inst getName]] $target
        dict set original [$inst getName] $master
        incr changed
      }
    }
    if {$violators != $counted} {
      error "speed: $violators slew violators read, the timer counts $counted"
    }
    if {!$changed} {
      break
    }
    read_spef_corners $spef
    puts "Slew round $round: $changed drivers to SLVT, [sta::max_slew_violation_count] slew violations"
  }

  # Cells on hold paths under the margin go back to their flavour
  for {set round 0} {$round < $revert_rounds} {incr round} {
    set reverted 0
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count $paths_per_round \
                    -endpoint_path_count 1 -slack_max $final_margin] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst ne "NULL" && [dict exists $original [$inst getName]]} {
          replace_cell [sta::find_instance [$inst getName]] [dict get $original [$inst getName]]
          dict unset original [$inst getName]
          incr reverted
        }
      }
    }
    if {!$reverted} {
      break
    }
    read_spef_corners $spef
    puts "Hold round $round: $reverted cells taken back"
    report_corners
  }
  return $original
}

# Worst setup slack over a cell's signal pins, in ps
proc cell_setup_slack {inst} {
  set worst inf
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      set slack [get_property [sta::find_pin [$inst getName]/[[$pin getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Move the cells of hold paths under the margin one flavour slower where their setup slack is at
# least the guard, which also keeps footprints and wires, and take back those whose setup slack
# then falls under the final margin. Slacks are read for a whole batch before any swap, since
# each query after a swap updates the timing again. Returns the moved cells with their former
# masters.
proc hold_step {spef margin guard rounds} {
  global paths_per_round final_margin
  set clock_cells [clock_network]
  set original {}
  for {set round 0} {$round < $rounds} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count $paths_per_round \
                    -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst ne "NULL"} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    set moves {}
    foreach inst [dict values $cells] {
      if {[$inst isBlock] || [[$inst getMaster] isSequential] || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(SL|L)$} $master -> flavor]} {
        continue
      }
      set target [regsub {_(SL|L)$} $master [expr {$flavor eq "SL" ? "_L" : "_R"}]]
      if {[get_lib_cells -quiet */$target] ne "" && [cell_setup_slack $inst] >= $guard} {
        dict set moves [$inst getName] [list $master $target]
      }
    }
    if {![dict size $moves]} {
      break
    }
    dict for {name move} $moves {
      replace_cell [sta::find_instance $name] [lindex $move 1]
    }
    read_spef_corners $spef
    set back [dict filter $moves script {name move} {
      expr {[cell_setup_slack [[ord::get_db_block] findInst $name]] < $final_margin}
    }]
    dict for {name move} $back {
      replace_cell [sta::find_instance $name] [lindex $move 0]
    }
    dict for {name move} $moves {
      if {![dict exists $back $name] && ![dict exists $original $name]} {
        dict set original $name [lindex $move 0]
      }
    }
    if {[dict size $back]} {
      read_spef_corners $spef
    }
    puts "Hold round $round: [dict size $moves] cells one flavour slower, [dict size $back] taken back"
    report_corners
    if {[dict size $back] == [dict size $moves]} {
      break
    }
  }
  return $original
}
