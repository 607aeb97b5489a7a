# Hold buffer count

# Exit 1 when the database fails, 2 when the check cannot run
proc stop {message code} {
  puts "count_hold_buffers: $message"
  puts "count_hold_buffers: FAIL"
  exit $code
}

proc say {message} {
  puts "count_hold_buffers: $message"
}

# Take hold buffers under a module's name as well. repair_timing puts some of its buffers in a
# module, whose path then leads the name: 463 of run 08's 4,274, such as u_regfile/hold16716.
proc hold_buffer {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc sequential {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master
}

proc input_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc bus {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc plain {name} {
  string map {\\ ""} $name
}

# Clock port and first clock gate above a clock net
proc clock_domain {net} {
  global clock_memo
  if {$net eq "NULL"} {
    return {unclocked unconnected}
  }
  set start [$net getId]
  if {[info exists clock_memo($start)]} {
    return $clock_memo($start)
  }
  set gate ungated
  set domain ""
  while {$domain eq ""} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set domain [list [[lindex $ports 0] getName] $gate]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set domain {unclocked undriven}
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "ungated"} {
        set gate [plain [$inst getName]]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[input_pin $inst] getNet]
    } else {
      set domain [list unclocked "driven by $master"]
    }
    if {$net eq "NULL" && $domain eq ""} {
      set domain {unclocked unconnected}
    }
  }
  set clock_memo($start) $domain
  return $domain
}

proc pin_domain {inst pin} {
  clock_domain [[$inst findITerm $pin] getNet]
}

# Start points behind a net, through any logic: ports, registers by domain, constants
proc sources {net} {
  global source_memo
  set id [$net getId]
  if {[info exists source_memo($id)]} {
    return $source_memo($id)
  }
  set source_memo($id) {}
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      dict set found [list port [bus [$port getName]]] 1
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict set found [list register {*}[pin_domain $inst rclk]] 1
    } elseif {[sequential $master]} {
      dict set found [list register {*}[pin_domain $inst CLK]] 1
    } elseif {[string match TIE* $master]} {
      dict set found constant 1
    } elseif {[string match ICG* $master]} {
      dict set found {clock gate output} 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [dict merge $found [sources [$input getNet]]]
        }
      }
    }
  }
  set source_memo($id) $found
  return $found
}

# End points ahead of a net, through any logic: register, gate enable and macro pins by domain, ports
proc sinks {net} {
  global sink_memo macro_master
  set id [$net getId]
  if {[info exists sink_memo($id)]} {
    return $sink_memo($id)
  }
  set sink_memo($id) {}
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      dict set found [list output [bus [$port getName]]] 1
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set name [[$pin getMTerm] getName]
    if {$master eq $macro_master && $name ni {rclk wclk}} {
      set clock [expr {[string match r* $name] ? "rclk" : "wclk"}]
      dict set found [list macro {*}[pin_domain $inst $clock] [bus $name]] 1
    } elseif {[[$inst getMaster] isBlock] || $name eq "CLK"} {
      dict set found [list clock pin $master] 1
    } elseif {[sequential $master]} {
      set kind [expr {$name eq "D" ? "data" : $name eq "SI" ? "scan" : "pin $name"}]
      dict set found [list $kind {*}[pin_domain $inst CLK]] 1
    } elseif {[string match ICG* $master]} {
      dict set found [list enable {*}[pin_domain $inst CLK]] 1
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [dict merge $found [sinks [$output getNet]]]
        }
      }
    }
  }
  set sink_memo($id) $found
  return $found
}

proc domains {points kinds} {
  lsort -unique [lmap point $points {
    if {[lindex $point 0] ni $kinds} continue
    join [lrange $point 1 2] :
  }]
}

# Class and cause of one buffer from the start and end points of its chain
proc classify {sources sinks} {
  set kinds [lsort -unique [lmap point $sinks {lindex $point 0}]]
  set ports [lsort -unique [lmap point $sources {
    if {[lindex $point 0] ne "port"} continue
    lindex $point 1
  }]]
  set macro_pins [lsort -unique [lmap point $sinks {
    if {[lindex $point 0] ne "macro"} continue
    lindex $point 3
  }]]
  set from [domains $sources register]
  set to [domains $sinks {data scan enable macro}]
  set from_clocks [lsort -unique [lmap domain $from {lindex [split $domain :] 0}]]
  set to_clocks [lsort -unique [lmap domain $to {lindex [split $domain :] 0}]]
  set path "[join [concat $ports $from] ,] -> [join $to ,]"

  # Scan links first, then ports, macro pins and clocks
  if {$kinds eq "scan"} {
    return [list scan_link $path]
  }
  # Count a port anywhere behind the chain as its source. The ports have a minimum input delay of
  # 0, while paths between registers of one domain seldom need hold buffers.
  if {[llength $ports]} {
    return [list input_port [join $ports ,]]
  }
  if {[llength $macro_pins]} {
    return [list macro_input [join $macro_pins ,]]
  }
  set odd_sources [lsearch -all -inline -not -regexp $sources {^(register|port|constant)\M}]
  set odd_sinks [lsearch -all -inline -not -regexp $sinks {^(data|scan|enable|macro)\M}]
  set clocks [lsort -unique [concat $from_clocks $to_clocks]]
  if {![llength $from] || ![llength $to] || [llength $odd_sources] || [llength $odd_sinks] ||
      "unclocked" in $clocks} {
    return [list other "[join [lsort -unique $sources] ,] -> [join [lsort -unique $sinks] ,]"]
  }
  if {[llength $clocks] > 1} {
    return [list crossing "[join $from_clocks ,] -> [join $to_clocks ,]"]
  }
  if {[llength [lsort -unique [concat $from $to]]] > 1} {
    return [list gate_domain $path]
  }
  return [list within_domain $path]
}

proc main {} {
  global macro_master

  # Read the settings and the bound
  foreach name {PROJECT_ROOT BUILD_DIR PLATFORM_DIR CHECK_DATABASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "environment variable $name is not set" 2
    }
  }
  source $::env(PROJECT_ROOT)/flow/settings/common.tcl
  source $::env(PROJECT_ROOT)/flow/settings/hold_buffers.tcl
  set bound $hold_buffer_bound
  if {[info exists ::env(HOLD_BUFFER_BOUND)] && $::env(HOLD_BUFFER_BOUND) ne ""} {
    set bound $::env(HOLD_BUFFER_BOUND)
  }
  if {![string is digit -strict $bound]} {
    stop "bound \"$bound\" is not a count" 2
  }

  # Read the database
  set database $::env(CHECK_DATABASE)
  if {![file isfile $database]} {
    stop "$database not found" 2
  }
  say "reading $database"
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || ![llength [$block getInsts]]} {
    stop "$database holds no placed block" 2
  }

  # Find the hold buffers
  set buffers {}
  set nested 0
  foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} {
      lappend buffers $inst
      if {[string match */* [$inst getName]]} {
        incr nested
      }
    }
  }
  say "[llength $buffers] hold buffers among [llength [$block getInsts]] cells, $nested of them named\
    within a module"

  # Classify each buffer by the start and end points of its chain. The traces recurse once per
  # logic level, so the recursion limit goes up first.
  interp recursionlimit {} 100000
  set classes {scan_link input_port macro_input crossing gate_domain within_domain other}
  foreach class $classes {
    set count($class) 0
    set causes($class) {}
  }
  set lines {}
  set unclassified {}
  set started [clock milliseconds]
  foreach inst $buffers {
    set input [input_pin $inst]
    set output [$inst getFirstOutput]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      set class other
      set cause "unconnected"
    } else {
      set starts [dict keys [sources [$input getNet]]]
      lassign [classify $starts [dict keys [sinks [$output getNet]]]] class cause
    }
    incr count($class)
    dict incr causes($class) $cause
    lappend lines [list [plain [$inst getName]] $class $cause]
    if {$class eq "other"} {
      lappend unclassified "[plain [$inst getName]]: $cause"
    }
  }
  say [format "traced the chains of %d hold buffers in %.1f s" [llength $buffers] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]

  # Write the per-buffer report
  if {[info exists ::env(HOLD_BUFFER_REPORT)] && $::env(HOLD_BUFFER_REPORT) ne ""} {
    set report [open $::env(HOLD_BUFFER_REPORT) w]
    puts $report "# buffer\tclass\tcause"
    foreach line [lsort -index 0 $lines] {
      puts $report [join $line \t]
    }
    close $report
    say "wrote $::env(HOLD_BUFFER_REPORT)"
  }

  # Print the counts by class
  say [format "%-14s %6s" class buffers]
  foreach class $classes {
    say [format "%-14s %6d" $class $count($class)]
  }
  say [format "%-14s %6d" total [llength $buffers]]

  # List the main causes and the unclassified buffers
  foreach class {input_port macro_input crossing gate_domain} {
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $causes($class)]
    foreach {cause number} [lrange $ranked 0 9] {
      say [format "%-14s %6d  %s" $class $number $cause]
    }
  }
  foreach line [lrange $unclassified 0 9] {
    say "other: $line"
  }
  if {[llength $unclassified] > 10} {
    say "other: and [expr {[llength $unclassified] - 10}] more"
  }

  # Lower the bound to one below the count in fault mode, which must then fail
  if {[info exists ::env(HOLD_BUFFER_FAULT)] && $::env(HOLD_BUFFER_FAULT) eq "1"} {
    say "fault: bound lowered from $bound to [expr {[llength $buffers] - 1}], one below the count"
    set bound [expr {[llength $buffers] - 1}]
  }

  # Compare with the bound
  say "bound $bound"
  if {[llength $buffers] > $bound} {
    stop "[llength $buffers] hold buffers, [expr {[llength $buffers] - $bound}] above the bound of $bound" 1
  }
  say "[llength $buffers] hold buffers within the bound of $bound"
  say PASS
  exit 0
}

# An error inside the check is a check that cannot run
if {[catch main message]} {
  stop "crashed: $message" 2
}
