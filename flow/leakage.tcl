# Leakage recovery on the routed database

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/leakage.tcl
open_stage 6_eco.odb

set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc_func
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_eco.spef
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

# Worst setup slack over a cell's pins, in ps
proc cell_slack {inst} {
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

# Cells of the clock network keep their flavour, so the balanced tree stays as built
proc on_clock {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

puts "Before recovery"
report_corners
report_shares
set start_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]

# One flavour step at a time, cells with the most slack first
foreach {from to} {SL L L R} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [flavor $master] ne $from || [on_clock $inst]} {
      continue
    }
    set target [regsub {_(SL|L|R)$} $master _$to]
    if {[get_lib_cells -quiet */$target] eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack > $swap_margin} {
      lappend candidates [list [$inst getName] $master $target $slack]
    }
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  puts "Step $from to $to: [llength $candidates] cells with more than $swap_margin ps"

  foreach candidate $candidates {
    lassign $candidate name master target
    replace_cell [$block findInst $name] $target
  }

  # Take back swaps on paths that fell under the margin, worst first
  set swapped [dict create]
  foreach candidate $candidates {
    dict set swapped [lindex $candidate 0] [lindex $candidate 1]
  }
  for {set round 0} {$round < $revert_rounds} {incr round} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set reverted 0
    dict for {name master} $swapped {
      set inst [$block findInst $name]
      if {[cell_slack $inst] < $final_margin} {
        replace_cell $inst $master
        dict unset swapped $name
        incr reverted
      }
    }
    puts [format "Step %s to %s, round %d: WNS %.1f ps, %d swaps taken back, %d kept" $from $to $round $wns \
      $reverted [dict size $swapped]]
    if {!$reverted} {
      break
    }
  }
}

set end_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$end_wns < min($start_wns, $final_margin) - 0.5} {
  error [format "setup WNS fell from %.1f to %.1f ps" $start_wns $end_wns]
}

puts "After recovery"
report_corners
report_shares
report_power -corner slow

close_stage 6_leakage.odb
write_def $build_dir/6_leakage.def
