# Leakage recovery on the routed database

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/leakage.tcl
source $::env(PROJECT_ROOT)/flow/clock_network.tcl
source $::env(PROJECT_ROOT)/flow/speed_step.tcl
open_routed 6_eco.odb
read_parasitics_and_constraints $build_dir/6_eco.spef
crossing_margin 1
set block [ord::get_db_block]

# Parasitics are read again after each batch of swaps, since a swapped cell's nets otherwise time
# without their wires
proc reload_parasitics {} {
  global build_dir corner_tags
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $build_dir/6_eco.spef
  }
}

proc worst {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}

proc flavor {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc report_shares {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set vt [flavor [$master getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "Vt shares of %d standard cells: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}]]
}

# Pins over the slew limit, from the timer's own report
proc slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)" $line]} {
      lappend pins [lindex $line 0]
    } elseif {[regexp {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line] && ![string match "Pin *" $line]} {
      error "slew report: unparsed line: $line"
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "slew report: [llength $pins] pins read, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# Worst slew over a cell's signal pins, in ps
proc cell_slew {inst} {
  set worst 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      set slew [get_property [sta::find_pin [$inst getName]/[[$pin getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Give the named cells that a step swapped their flavour back; returns how many it took back
proc take_back {swapped_var names} {
  upvar $swapped_var swapped
  set count 0
  foreach name $names {
    if {[dict exists $swapped $name]} {
      replace_cell [sta::find_instance $name] [dict get $swapped $name]
      dict unset swapped $name
      incr count
    }
  }
  return $count
}

puts "Before recovery"
report_corners
report_shares
set clock_cells [clock_network]
puts "Clock network: [dict size $clock_cells] cells keep their flavour"

set start_wns [worst slow max]
set start_hold [expr {min([worst slow min], [worst fast min])}]
set floor [expr {min($start_wns, $final_margin)}]
set start_slew [sta::max_slew_violation_count]
puts "Slew violations before recovery: $start_slew"

# One flavour step at a time
foreach {from to} {SL L L R} {
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [flavor $master] ne $from || [dict exists $clock_cells [$inst getName]] ||
        [[$inst getMaster] isSequential]} {
      continue
    }
    set target [regsub {_(SL|L|R)$} $master _$to]
    if {[get_lib_cells -quiet */$target] eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
      continue
    }
    if {[cell_setup_slack $inst] > $swap_margin && [cell_slew $inst] < $slew_guard} {
      dict set swapped [$inst getName] $master
    }
  }
  dict for {name master} $swapped {
    replace_cell [sta::find_instance $name] [regsub {_(SL|L|R)$} $master _$to]
  }
  reload_parasitics
  puts [format "Step %s to %s: %d cells with more than %d ps swapped, WNS %.1f ps" $from $to \
    [dict size $swapped] $swap_margin [worst slow max]]

  # Take back swapped cells that fell under the margin
  for {set round 0} {$round < $revert_rounds} {incr round} {
    set reverted 0
    dict for {name master} $swapped {
      if {[cell_setup_slack [$block findInst $name]] < $final_margin} {
        replace_cell [sta::find_instance $name] $master
        dict unset swapped $name
        incr reverted
      }
    }
    if {!$reverted} {
      break
    }
    reload_parasitics
    puts [format "Step %s to %s, round %d: %d swaps taken back, WNS %.1f ps" $from $to $round $reverted \
      [worst slow max]]
  }

  # Swaps also change the load on drivers that kept their flavour. Take back the swapped cells on,
  # beside and driving every setup and hold path under the margin, so that neither the worst nor
  # the total slack grows. In run 07's test on run 06's ECO database, rounds over setup paths alone
  # left the worst setup slack 0.8 ps and the fast hold 0.3 ps worse, which undid the L to R step.
  for {set round 0} {$round < $path_rounds} {incr round} {
    set reverted 0
    foreach kind {max min} {
      foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count $paths_per_round \
                      -endpoint_path_count 1 -slack_max $final_margin] {
        foreach point [get_property $path points] {
          set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
          if {$inst eq "NULL"} {
            continue
          }
          set near [list $inst]
          foreach pin [$inst getITerms] {
            if {([$pin isInputSignal] || [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
              lappend near {*}[lmap other [[$pin getNet] getITerms] {$other getInst}]
            }
          }
          incr reverted [take_back swapped [lmap cell $near {$cell getName}]]
        }
      }
    }
    if {!$reverted} {
      break
    }
    reload_parasitics
    puts [format "Step %s to %s, path round %d: %d swaps taken back, WNS %.1f ps, hold WNS %.1f ps" $from $to \
      $round $reverted [worst slow max] [expr {min([worst slow min], [worst fast min])}]]
  }

  # Take back the swapped cells at and driving each pin over the slew limit
  for {set round 0} {$round < $revert_rounds} {incr round} {
    set reverted 0
    foreach name [slew_violators] {
      set sta_pin [sta::find_pin $name]
      if {$sta_pin eq "" || $sta_pin eq "NULL"} {
        continue
      }
      set pin [sta::sta_to_db_pin $sta_pin]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      set cells [list [[$pin getInst] getName]]
      foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend cells [[$other getInst] getName]
        }
      }
      incr reverted [take_back swapped $cells]
    }
    if {!$reverted} {
      break
    }
    reload_parasitics
    puts [format "Step %s to %s, slew round %d: %d swaps taken back, %d slew violations" $from $to $round \
      $reverted [sta::max_slew_violation_count]]
  }

  # Keep the step only if setup, hold and slew are no worse than before it
  set end_wns [worst slow max]
  set end_hold [expr {min([worst slow min], [worst fast min])}]
  set end_slew [sta::max_slew_violation_count]
  if {$end_wns < $floor - 0.5 || $end_hold < min($start_hold, 0) - 0.5 || $end_slew > $start_slew} {
    puts [format "Step %s to %s FAILED: setup WNS %.1f ps (floor %.1f), hold WNS %.1f ps (from %.1f),\
      %d slew violations (from %d), so its %d swaps are taken back" $from $to $end_wns $floor $end_hold \
      $start_hold $end_slew $start_slew [dict size $swapped]]
    dict for {name master} $swapped {
      replace_cell [sta::find_instance $name] $master
    }
    reload_parasitics
  }
}

puts "After recovery"
report_corners
report_shares
report_power -corner slow

close_stage 6_leakage.odb
write_def $build_dir/6_leakage.def
