# Hand-off SDC read-back check

source $::env(PROJECT_ROOT)/flow/common.tcl
set sample_ports {iss_valid cmp_valid ld_data[0] st_data[0] s_axi_awvalid s_axi_rdata[0] scan_in[0] scan_out[15]}

# Exit 1 when the SDC fails, 2 when the check cannot run
proc stop {message code} {
  puts "check_view_sdc: $message"
  puts "check_view_sdc: FAIL"
  exit $code
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# Run a command and return what it printed, stopping if it fails
proc printed {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$command failed: $message" 2
  }
  return $text
}

# External delay of a port path and the pin that it counts from
proc port_delay {port direction side} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set text [printed [list report_checks $end [get_ports $port] -path_delay $side \
    -format full_clock_expanded -digits 1]]
  set clock ""
  regexp "$direction port clocked by (\\S+)\\)" $text -> clock
  set reference ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \(} $line -> pin]} {
      set reference $pin
    } elseif {[regexp "^\\s*(-?\[0-9.\]+)\\s+\[-0-9.\]+\\s+.*$direction external delay" $line -> delay]} {
      return [list $clock [expr {abs($delay)}] $reference]
    }
  }
  return {}
}

proc main {} {
  global build_dir sample_ports corner_tags sdc_func sdc_shift platform_dir macro_master
  set sdc $::env(CHECK_SDC)
  set mode $::env(CHECK_MODE)
  set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/views/dfu.v"}]
  foreach file [list $sdc $netlist] {
    if {![file exists $file]} {
      stop "$file not found" 2
    }
  }
  set source_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
  set clocks [regexp -all -inline {create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]} \
    [join [read_lines $source_sdc] "\n"]]
  if {![llength $clocks]} {
    stop "no create_clock line in $source_sdc" 2
  }

  # Load the slow corner's libraries with the kit's own macro Liberty, and the netlist
  puts "check_view_sdc: reading $netlist"
  foreach file [library_files [dict get $corner_tags slow]] {
    if {![string match *$macro_master* [file tail $file]]} {
      read_liberty $file
    }
  }
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib
  read_physical_libraries
  read_verilog $netlist
  link_design dfu

  # Refuse every source command while the SDC is read, so that it must stand alone
  puts "check_view_sdc: reading $sdc with source disabled"
  rename ::source ::check_view_sdc_source
  proc ::source {args} {
    error "the SDC sources [lindex $args end]"
  }
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  rename ::source {}
  rename ::check_view_sdc_source ::source
  if {$status} {
    stop "$sdc does not read on its own: $message" 1
  }
  set problems {}
  foreach line [split $output "\n"] {
    if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
      lappend problems "read_sdc: [string trim $line]"
    }
  }
  if {[namespace exists ::clock_arrival] || [info commands ::at_mean_arrival] ne ""} {
    lappend problems "the sign-off's clock arrival procedures were defined while the SDC was read"
  }

  # Compare the clocks with the mode's repository SDC
  foreach {line name period port} $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      lappend problems "clock $name is missing"
      continue
    }
    set read_period [get_property $clock period]
    set read_port [get_full_name [get_property $clock sources]]
    puts [format "check_view_sdc: clock %-5s period %8.1f ps on %s" $name $read_period $read_port]
    if {abs($read_period - $period) > 1e-3 || $read_port ne $port} {
      lappend problems "clock $name has period $read_period on $read_port, the repository's $period on $port"
    }
  }

  # Each port other than the clocks has its delays
  set text [printed {check_setup -verbose -no_input_delay -no_output_delay}]
  foreach line [split [string trim $text] "\n"] {
    if {[string trim $line] ne ""} {
      lappend problems "check_setup: [string trim $line]"
    }
  }

  # Sample port delays. Ports that the mode's case analysis leaves unused have no timed path.
  set timed 0
  foreach port $sample_ports {
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
      set found [port_delay $port $direction $side]
      if {![llength $found]} {
        puts [format "check_view_sdc: %-14s %-6s %-4s %-3s no timed path" $port $direction "" $side]
        continue
      }
      lassign $found clock delay reference
      puts [format "check_view_sdc: %-14s %-6s %-4s %-3s %7.1f ps after the clock at %s" \
        $port $direction $clock $side $delay $reference]
      incr timed
    }
  }
  if {!$timed} {
    lappend problems "none of the sample ports $sample_ports has a timed path"
  }

  # Write the constraints again and compare them line for line
  set copy [file rootname $sdc].readback.sdc
  write_sdc -no_timestamp $copy
  set original [read_lines $sdc]
  set again [read_lines $copy]
  file delete $copy
  if {$original ne $again} {
    set index 0
    while {[lindex $original $index] eq [lindex $again $index]} {
      incr index
    }
    lappend problems "written again, line [expr {$index + 1}] reads \"[lindex $again $index]\"\
      instead of \"[lindex $original $index]\""
  } else {
    puts "check_view_sdc: written again, all [llength $original] lines match"
  }

  if {[llength $problems]} {
    foreach problem $problems {
      puts "check_view_sdc: $problem"
    }
    stop "[llength $problems] problems in $sdc" 1
  }
  puts "check_view_sdc: PASS"
  exit 0
}

# An error inside the check is a check that cannot run
if {[catch main message]} {
  stop "crashed: $message" 2
}
