# Floorplan check

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/settings/floorplan.tcl
source $project_root/flow/settings/common.tcl

set database $::env(CHECK_DATABASE)
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems {figures ""}} {
  global failures
  set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
  puts [format "%s %-20s %s" $status $name $figures]
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
  if {[llength $problems] > 10} {
    puts "     and [expr {[llength $problems] - 10}] more"
  }
  if {[llength $problems]} {
    incr failures
  }
}

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc macro_copy {inst} {
  if {[regexp {rf_([abs])_(even|odd)} [$inst getName] -> copy parity]} {
    return [list $copy $parity]
  }
  return {}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}

# Utilization against the specified core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set trial_area [expr {$core_width * $core_height}]
set utilization [expr {$cell_area / $trial_area}]
set problems {}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend problems [format "utilization %.1f%% is outside %.0f%% +- %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}
if {abs($core_area - $trial_area) > 0.01 * $trial_area} {
  lappend problems [format "core %.0f um2 differs from the specified core %.0f um2" $core_area $trial_area]
}
verdict utilization $problems [format "%.1f%% of %.0f um2 (target %.0f%% +- %.0f%%)" [expr {100 * $utilization}] \
  $trial_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Aspect ratio
set aspect [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {abs($aspect - $target_aspect_ratio) > $aspect_ratio_tolerance} {
  lappend problems [format "core aspect ratio %.3f is outside %.2f +- %.2f" $aspect $target_aspect_ratio $aspect_ratio_tolerance]
}
verdict aspect_ratio $problems [format "%.3f (target %.2f +- %.2f)" $aspect $target_aspect_ratio $aspect_ratio_tolerance]

# Halos
set halo [expr {round($macro_halo * $units)}]
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend problems "[$inst getName] lies within the halo of [$macro getName]"
    }
  }
}
verdict halos $problems [format "%.2f um around %d macros" $macro_halo [llength $macros]]

# Pin sides and layers
proc edge_of {box die} {
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return $edges
}

set expected {}
foreach side {west east south north} {
  foreach group [set ${side}_pins] {
    foreach bus $group {
      dict set expected $bus $side
    }
  }
}
set problems {}
set counted 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[\d+\]$} $name {} bus
  if {![dict exists $expected $bus]} {
    lappend problems "$name is in no pin group"
    continue
  }
  set side [dict get $expected $bus]
  set layer [dict get $pin_layers $side]
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set on [[$box getTechLayer] getName]
      set edges [edge_of $box $die]
      if {$on ne $layer || $side ni $edges} {
        lappend problems "$name is on $on at the [expr {[llength $edges] ? [join $edges /] : "inside"}] edge, not $layer $side"
      }
    }
  }
  incr counted
}
verdict pin_sides $problems "$counted ports"

# Macro orientation and order
set problems {}
set levels {}
if {[llength $macros] != 6} {
  lappend problems "[llength $macros] register file macros instead of 6"
}
foreach macro $macros {
  set name [$macro getName]
  set copy [macro_copy $macro]
  if {![llength $copy]} {
    lappend problems "$name has no rf_<copy>_<even|odd> name"
    continue
  }
  lassign $copy letter parity
  set want [expr {$parity eq "even" ? "MY" : "R0"}]
  if {[$macro getOrient] ne $want} {
    lappend problems "$name is [$macro getOrient], not $want"
  }

  # The pins must face the spine: east for even copies, west for odd ones.
  set box [$macro getBBox]
  set facing ""
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set facing [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    break
  }
  set face [expr {$parity eq "even" ? "east" : "west"}]
  if {$facing ne $face} {
    lappend problems "$name has its pins on the $facing side, not $face"
  }
  dict set levels $parity $letter [$box yMin]
}
foreach parity {even odd} {
  if {![dict exists $levels $parity]} {
    continue
  }
  set order [lmap item [lsort -integer -decreasing -stride 2 -index 1 [dict get $levels $parity]] {
    if {[string is integer $item]} continue
    set item
  }]
  if {$order ne $macro_order} {
    lappend problems "$parity copies run [join $order ,] from north to south, not [join $macro_order ,]"
  }
}
verdict macro_orientation $problems "even MY pins east, odd R0 pins west, [join $macro_order ,] north to south"

# Scan flip-flops
set problems {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^SDF} $name]} {
    incr scan
  } elseif {[$master isSequential] && ![regexp {^ICG} $name] && ![$master isBlock]} {
    lappend problems "[$inst getName] is a $name"
  }
}
verdict scan_flops $problems "$scan scan flip-flops"

# Layer and x range of each shape of a via placed at x, y
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box xMax] + $x}]]
  }
  return $shapes
}

proc sbox_shapes {box} {
  if {![$box isVia]} {
    return [list [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  return [via_shapes $via $x $y]
}

# Signal wire shapes by layer
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set layer [$shape cget -layer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set point [$shape cget -point]
        lappend shapes {*}[via_shapes $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$layer getName] [$box xMin] [$box xMax]]
      }
    }
  }
  return $shapes
}

# Routing layers
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set problems {}
if {[$block getMaxRoutingLayer] != $max_level} {
  lappend problems "max routing layer is level [$block getMaxRoutingLayer], not $max_routing_layer"
}
set signal_shapes {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply} {
    foreach item [wire_shapes $net] {
      lappend signal_shapes [list [$net getName] {*}$item]
      set layer [$tech findLayer [lindex $item 0]]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
        lappend problems "signal net [$net getName] has a wire on [lindex $item 0]"
      }
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {!$supply && [$layer getRoutingLevel] > $max_level} {
          lappend problems "signal port [$term getName] has a pin on [$layer getName]"
        }
      }
    }
  }
  if {!$supply} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach item [sbox_shapes $box] {
          set layer [$tech findLayer [lindex $item 0]]
          if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
            lappend problems "signal net [$net getName] has a special wire on [$layer getName]"
          }
        }
      }
    }
  }
}
verdict routing_layers $problems "signals up to $max_routing_layer, supplies above"

# Reserved M7 tracks
set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set reserved {}
for {set i 0} {$i < [llength $tracks]} {incr i $reserved_track_period} {
  lappend reserved [lindex $tracks $i]
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}

# Collect every M7 shape as its x range, then look for one over a reserved track
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach item [sbox_shapes $box] {
        if {[lindex $item 0] eq $reserved_layer} {
          lappend shapes [list [$net getName] [lindex $item 1] [lindex $item 2]]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$term getName] [$box xMin] [$box xMax]]
        }
      }
    }
  }
}
foreach item $signal_shapes {
  if {[lindex $item 1] eq $reserved_layer} {
    lappend shapes [list [lindex $item 0] [lindex $item 2] [lindex $item 3]]
  }
}
set problems {}
set first [lindex $reserved 0]
set period [expr {[lindex $reserved 1] - $first}]
foreach item $shapes {
  lassign $item owner x0 x1
  set low [expr {int(floor(double($x0 - $half_width - $first) / $period))}]
  set high [expr {int(floor(double($x1 + $half_width - $first) / $period))}]
  for {set k [expr {max($low, 0)}]} {$k <= $high} {incr k} {
    set track [expr {$first + $k * $period}]
    if {$track - $half_width < $x1 && $track + $half_width > $x0} {
      lappend problems [format "%s has an %s shape on the reserved track at %.3f um" $owner $reserved_layer [um $track]]
    }
  }
}
set open 0
foreach track $reserved {
  if {![dict exists $blocked $track]} {
    incr open
  }
}
if {$open} {
  lappend problems "$open reserved tracks have no full-height obstruction"
}
verdict m7_reservation $problems "[llength $reserved] of [llength $tracks] tracks, [llength $shapes] $reserved_layer shapes"

if {$failures} {
  puts "$failures floorplan check(s) failed"
  exit 1
}
puts "All floorplan checks passed"
