# Clock crossing check, one case

# Exit 1 when a crossing fails, 2 when the check cannot run
proc stop {message code} {
  puts "check_crossings: $message"
  puts "check_crossings: FAIL"
  exit $code
}

# Lowest and highest transition at a port over both edges and both delay sides
proc port_transition {port corner} {
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
  set values {}
  foreach edge {rise fall} {
    foreach side {min max} {
      lappend values [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] $side 0 3]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {[catch {
  # Check the inputs
  foreach name {PROJECT_ROOT BUILD_DIR PLATFORM_DIR CHECK_DATABASE CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set" 2
    }
  }
  foreach name {CHECK_DATABASE CHECK_SPEF} {
    if {![file isfile $::env($name)]} {
      stop "$::env($name) not found" 2
    }
  }
  set database [file normalize $::env(CHECK_DATABASE)]
  set spef [file normalize $::env(CHECK_SPEF)]
  source $::env(PROJECT_ROOT)/flow/common.tcl
  source $::env(PROJECT_ROOT)/flow/settings/crossings.tcl

  # Read the transition band
  set band $clock_pin_transition_band
  if {[info exists ::env(CROSSING_TRANSITIONS)] && [string trim $::env(CROSSING_TRANSITIONS)] ne ""} {
    set band [string map {, " "} $::env(CROSSING_TRANSITIONS)]
  }
  if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] ||
      ![string is double -strict [lindex $band 1]]} {
    stop "the transition band '$band' is not two numbers in ps" 2
  }
  lassign $band low high
  if {$low < 0 || $low > $high} {
    stop "the transition band '$band' does not run from a low to a high transition" 2
  }

  # Pick the case
  set case drivers
  if {[info exists ::env(CROSSING_CASE)] && $::env(CROSSING_CASE) ne ""} {
    set case $::env(CROSSING_CASE)
  }
  if {$case eq "drivers"} {
    set label drivers
  } elseif {[regexp {^(low|high)/(low|high)$} $case -> clk_end aclk_end]} {
    set label "ideal $case"
    set ends [dict create low $low high $high]
    set ::clock_pin_transition [dict create clk [dict get $ends $clk_end] s_axi_aclk [dict get $ends $aclk_end]]
    puts "check_crossings: $label: ideal edges at the clock pins, transition band $low to $high ps"
  } else {
    stop "unknown case '$case': drivers, low/low, high/high, low/high or high/low" 2
  }

  # Read the database, parasitics and SDC
  puts "check_crossings: $label: reading $database"
  read_libraries
  read_db $database
  set_flow_environment
  puts "check_crossings: $label: reading $spef and the SDC"
  read_parasitics_and_constraints $spef
  set clock_ports {clk clk aclk s_axi_aclk}
  dict for {clock port} $clock_ports {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1 || [get_full_name [lindex $sources 0]] ne $port} {
      stop "clock $clock is not defined on port $port" 2
    }
  }

  # Move clk late for the fault demonstration
  # An offset of 60 ps between the pins is three times what the inter-clock uncertainty covers.
  if {[info exists ::env(CROSSING_FAULT)] && $::env(CROSSING_FAULT) eq "1"} {
    set_clock_latency -source 60 [get_clocks clk]
    puts "check_crossings: fault: clk arrives 60 ps late at its pin, beyond the 20 ps allowed between the clock pins"
  }

  # Confirm the transitions at the clock pins
  # OpenSTA keeps a driving cell once set, even under a later set_input_transition, so the ideal
  # cases make sure that each pin has the transition asked for.
  set corners {slow fast}
  set pin_columns {}
  foreach corner $corners {
    set column {}
    dict for {clock port} $clock_ports {
      lassign [port_transition $port $corner] least most
      if {$case ne "drivers"} {
        set wanted [dict get $::clock_pin_transition $port]
        if {abs($least - $wanted) > 0.01 || abs($most - $wanted) > 0.01} {
          stop "$label: $port has a transition of $least to $most ps at $corner instead of $wanted ps" 2
        }
      }
      puts [format "check_crossings: %s: %s transition at %s %.1f to %.1f ps" $label $port $corner $least $most]
      lappend column [format %.0f $most]
    }
    dict set pin_columns $corner [join $column /]
  }

  # Find the worst path each way for each check and corner
  set rows {}
  set failures 0
  foreach corner $corners {
    foreach {launch capture} {clk aclk aclk clk} {
      foreach {check side} {setup max hold min} {
        set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
          -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $path_ends]} {
          stop "$label: no $check path from $launch to $capture at $corner" 2
        }
        set pins {}
        set worst ""
        foreach path_end $path_ends {
          dict set pins [get_full_name [$path_end pin]] 1
          if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
          }
        }
        set slack [sta::time_sta_ui [$worst slack]]
        set endpoint [get_full_name [$worst pin]]
        if {$slack < 0} {
          incr failures
        }
        puts [format "check_crossings: %s: %s %s->%s %s %.2f ps at %s" $label $corner $launch $capture $check $slack $endpoint]
        lappend rows [format "%-16s %-9s %-6s %-10s %-5s %9d %9.2f  %s" $label [dict get $pin_columns $corner] $corner \
          $launch->$capture $check [dict size $pins] $slack $endpoint]
      }
    }
  }

  # Print and write the table
  set header [format "%-16s %-9s %-6s %-10s %-5s %9s %9s  %s" case "pins ps" corner path check endpoints "slack ps" endpoint]
  puts ""
  puts $header
  foreach row $rows {
    puts $row
  }
  puts ""
  if {[info exists ::env(CROSSING_REPORT)] && $::env(CROSSING_REPORT) ne ""} {
    set report [open $::env(CROSSING_REPORT) w]
    puts $report $header
    foreach row $rows {
      puts $report $row
    }
    close $report
  }
} message]} {
  stop "cannot run: $message" 2
}

# Give the verdict
if {$failures} {
  puts "check_crossings: $label: $failures of [llength $rows] worst slacks are negative"
  puts "check_crossings: FAIL"
  exit 1
}
puts "check_crossings: $label: every crossing meets setup and hold"
puts "check_crossings: PASS"
exit 0
