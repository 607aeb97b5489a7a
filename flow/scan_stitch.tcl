# Scan stitching stage

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/settings/place.tcl
open_stage 4_gpl.odb

set block [ord::get_db_block]

# Find the port that clocks a pin through buffers and inverters, and through clock gates too
# unless the first clock gate is asked for
proc clock_source {iterm {stop_at_gate 0}} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && $stop_at_gate} {
      return [$inst getName]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# Group the scan flip-flops by clock root
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
dict for {root flops} $domains {
  if {![dict exists $scan_domains $root]} {
    error "[llength $flops] scan flip-flops are clocked from '$root', which has no scan chains"
  }
  puts "Clock root $root: [llength $flops] scan flip-flops"
}

set chain_numbers {}
dict for {root range} $scan_domains {
  lassign $range first_chain last_chain
  for {set c $first_chain} {$c <= $last_chain} {incr c} {
    lappend chain_numbers $c
  }
}
if {[lsort -integer -unique $chain_numbers] ne [lsort -integer $chain_numbers] || [llength $chain_numbers] != $scan_chain_count} {
  error "scan domains give chains [lsort -integer $chain_numbers], not $scan_chain_count distinct chains"
}

# Order a domain's flops through horizontal bands, alternating direction
proc band_order {flops band_height} {
  set keyed {}
  set band_units [database_units $band_height]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_units}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Walk flops from the first in band order, always on to the nearest one left. Bands alone left
# links of 50 um and more where a domain has two clusters in one band, and a scan flop's QN
# drove them at 420 ps of slew after detailed route (run 09).
proc nearest_order {flops band_height} {
  set start [lindex [band_order $flops $band_height] 0]
  set left {}
  foreach flop $flops {
    if {$flop ne $start} {
      lassign [$flop getLocation] x y
      lappend left [list $flop $x $y]
    }
  }
  set ordered [list $start]
  lassign [$start getLocation] x y
  while {[llength $left]} {
    set best 0
    set best_length inf
    set index 0
    foreach entry $left {
      set length [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$length < $best_length} {
        set best $index
        set best_length $length
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend ordered $flop
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Order a clock root's flops domain by domain, so that a scan link joins two clock-gate domains
# only where one domain ends. Each domain is walked from nearest to nearest, and the next domain
# is the one whose first or last flop lies nearest the end of the walk so far.
proc domain_order {flops band_height} {
  set domains {}
  foreach flop $flops {
    dict lappend domains [clock_source [$flop findITerm CLK] 1] $flop
  }
  set walks {}
  dict for {gate members} $domains {
    dict set walks $gate [nearest_order $members $band_height]
  }
  set ordered {}
  set first [lindex [band_order [lmap walk [dict values $walks] {lindex $walk 0}] $band_height] 0]
  dict for {gate walk} $walks {
    if {[lindex $walk 0] eq $first} {
      set next $gate
    }
  }
  while {[dict size $walks]} {
    set walk [dict get $walks $next]
    if {[llength $ordered] && [distance [lindex $ordered end] [lindex $walk end]] <
                              [distance [lindex $ordered end] [lindex $walk 0]]} {
      set walk [lreverse $walk]
    }
    lappend ordered {*}$walk
    dict unset walks $next
    set best inf
    dict for {gate walk} $walks {
      foreach end [list [lindex $walk 0] [lindex $walk end]] {
        set length [distance [lindex $ordered end] $end]
        if {$length < $best} {
          set best $length
          set next $gate
        }
      }
    }
  }
  puts "Scan order: [dict size $domains] clock-gate domains"
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Drive a scan output from a chain's last flop. A buffer that drives only the port is kept and
# fed from the chain; otherwise the port leaves its tie net.
proc connect_scan_out {name net} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 1 &&
        [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $net
      remove_unloaded_tie $tie
      return
    }
    $term disconnect
    remove_unloaded_tie $old
  }
  $term connect $net
}

proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^TIE} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  } elseif {![llength $iterms]} {
    odb::dbNet_destroy $net
  }
}

# Stitch each domain into its chains
set report [open $build_dir/scan_chains.txt w]
puts $report "chain domain length inverting gate_links first last"
dict for {root range} $scan_domains {
  lassign $range first_chain last_chain
  set chains [expr {$last_chain - $first_chain + 1}]
  set flops [domain_order [dict get $domains $root] $scan_band_height]
  set total [llength $flops]
  for {set c 0} {$c < $chains} {incr c} {
    set chain [expr {$first_chain + $c}]
    set start [expr {$c * $total / $chains}]
    set end [expr {($c + 1) * $total / $chains - 1}]
    set previous [port_net "scan_in\[$chain\]"]
    set gate_links 0
    set previous_gate ""
    foreach flop [lrange $flops $start $end] {
      set gate [clock_source [$flop findITerm CLK] 1]
      if {$previous_gate ne "" && $gate ne $previous_gate} {
        incr gate_links
      }
      set previous_gate $gate
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    connect_scan_out "scan_out\[$chain\]" $previous
    set length [expr {$end - $start + 1}]
    set links [lmap a [lrange $flops $start [expr {$end - 1}]] b [lrange $flops [expr {$start + 1}] $end] {
      microns [distance $a $b]
    }]

    # Each SDFH stores SI and drives its inverse, so a chain of odd length inverts.
    puts $report [format "%d %s %d %s %d %s %s" $chain $root $length [expr {$length % 2 ? "yes" : "no"}] \
      $gate_links [[lindex $flops $start] getName] [[lindex $flops $end] getName]]
    puts [format "Chain %d on %s: %d flip-flops, %d links between clock-gate domains, links %.0f um in all,\
      longest %.1f um" $chain $root $length $gate_links [tcl::mathop::+ {*}$links] [tcl::mathfunc::max {*}$links]]
  }
}
close $report

close_stage 4_stitch.odb
