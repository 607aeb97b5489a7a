# Figures of the integration notes that count from the clock tree: the mean clock arrivals that the
# port budgets count from, the reference registers that the SDC chose, and the slack left for flat
# timing. It times FIGURES_DATABASE with FIGURES_SPEF and the functional SDC, drivers included, at
# SS, TT and FF in one session, as the SDC's procedures measure the means over all loaded corners.
#
# Environment: PROJECT_ROOT, BUILD_DIR, PLATFORM_DIR, FIGURES_DATABASE, FIGURES_SPEF, FIGURES_REPORT.
# Exit 0 with the report written, 2 when a figure cannot be read. A missing figure is never printed
# as a zero: every one is read or the script stops.

proc stop {message} {
  puts "integration_figures: cannot run: $message"
  puts "integration_figures: FAIL"
  exit 2
}

proc ps {seconds} {
  return [format %+.1f [sta::time_sta_ui $seconds]]
}

# Worst path of a group at one corner: slack in ps, start and end pin
proc worst_path {corner side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $side path at $corner for [join $args]"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  return [list [ps [$path slack]] $start [get_full_name [get_property $path endpoint]]]
}

if {[catch {
  foreach name {PROJECT_ROOT BUILD_DIR PLATFORM_DIR FIGURES_DATABASE FIGURES_SPEF FIGURES_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach name {FIGURES_DATABASE FIGURES_SPEF} {
    if {![file isfile $::env($name)]} {
      error "$::env($name) not found"
    }
  }
  source $::env(PROJECT_ROOT)/flow/common.tcl
  # Three corners, named as sign-off names them
  set ::corner_tags [dict create SS SS TT TT FF FF]
  read_libraries
  read_db [file normalize $::env(FIGURES_DATABASE)]
  set_flow_environment
  read_parasitics_and_constraints [file normalize $::env(FIGURES_SPEF)]

  set lines [list "Integration figures: [file normalize $::env(FIGURES_DATABASE)]" \
    "Parasitics [file normalize $::env(FIGURES_SPEF)], SDC [file normalize $sdc_func] with its drivers" ""]

  # Reference registers, as the SDC chose them when it was read
  lappend lines "Reference registers of the port budgets"
  foreach {clock variable} {clk clk_arrival aclk aclk_arrival} {
    if {![info exists ::$variable]} {
      error "the SDC set no $variable"
    }
    set index [lsearch -exact [set ::$variable] -reference_pin]
    if {$index < 0} {
      error "the SDC's $variable has no reference pin: [set ::$variable]"
    }
    lappend lines [format "  %-5s %s" $clock [get_full_name [lindex [set ::$variable] [expr {$index + 1}]]]]
  }
  lappend lines ""

  # Mean arrival of the active edge at the register clock pins, macros left out, as the SDC counts it
  lappend lines "Mean clock arrival at the registers, ps (midway between early and late, macros left out)" \
    [format "  %-6s %10s %10s %8s" Corner clk aclk pins]
  set means {}
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    if {![dict size $corner_means]} {
      error "no mean arrival for $clock"
    }
    dict set means $clock $corner_means
    dict set counts $clock [dict size $pins]
  }
  foreach corner {SS TT FF} {
    foreach clock {clk aclk} {
      if {![dict exists $means $clock $corner]} {
        error "no mean arrival for $clock at $corner"
      }
    }
    lappend lines [format "  %-6s %10.1f %10.1f %8s" $corner \
      [sta::time_sta_ui [dict get $means clk $corner]] [sta::time_sta_ui [dict get $means aclk $corner]] \
      [dict get $counts clk]/[dict get $counts aclk]]
  }
  lappend lines ""

  # Slack left for flat timing
  set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|s_axi_aclk)$}]
  set groups [list \
    all {} \
    "from input ports" [list -from [get_ports $data_inputs]] \
    "to output ports" [list -to [all_outputs]] \
    "clk registers to aclk registers" [list -from [all_registers -clock clk] -to [all_registers -clock aclk]] \
    "aclk registers to clk registers" [list -from [all_registers -clock aclk] -to [all_registers -clock clk]]]
  lappend lines "Worst slack by group, ps" \
    [format "  %-32s %10s %10s %10s %10s" Paths "setup SS" "hold SS" "hold TT" "hold FF"]
  set worst_paths {}
  dict for {group selection} $groups {
    set row {}
    foreach {corner side} {SS max SS min TT min FF min} {
      lassign [worst_path $corner $side {*}$selection] slack start end
      lappend row $slack
      lappend worst_paths [format "  %-32s %-3s %-5s %8s  %s -> %s" $group $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack $start $end]
    }
    lappend lines [format "  %-32s %10s %10s %10s %10s" $group {*}$row]
  }
  lappend lines "" "Worst paths" {*}$worst_paths

  set report [open $::env(FIGURES_REPORT) w]
  puts $report [join $lines "\n"]
  close $report
  foreach line $lines {
    puts "integration_figures: $line"
  }
} message]} {
  stop $message
}
puts "integration_figures: written to $::env(FIGURES_REPORT)"
exit 0
