# Hand-off views, one corner or mode a session

source $::env(PROJECT_ROOT)/flow/common.tcl
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set views $build_dir/views
file mkdir $views

# Load this corner's libraries only. With both loaded, the fast view takes the slow corner's
# clock-to-output delays.
set corner_tags [list $corner [dict get $corner_tags $corner]]
open_routed final.odb

# Write each mode's SDC from a session of its own, reading it once after the parasitics, since its
# port budgets count from the clock arrivals when it is read. A second SDC would replace input
# delays that have a reference pin, which the sign-off's procedures refuse because OpenSTA
# crashes some time after it.
if {$mode ne ""} {
  set spef $views/dfu_$corner.spef
  if {![file exists $spef]} {
    error "views: $spef is missing, run the $corner session without VIEW_MODE first"
  }
  read_parasitics_and_constraints $spef $::env(PROJECT_ROOT)/constraints/dfu_$mode.sdc
  set scene [sta::find_scene $corner]
  puts [format "Mode %s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]

  # Write the constraints as plain commands, so that the copy reads without the sign-off's Tcl
  set written $views/dfu_$mode.sdc
  write_sdc -no_timestamp $written

  # Give the macro's derates the kit's library name. This session reads a renamed copy of the
  # macro's Liberty, which the chip's sessions do not have.
  set file [open $written]
  set text [read $file]
  close $file
  set pattern [string map [list MACRO $macro_master] {\{MACRO_\w+/MACRO\}}]
  set renamed [regsub -all $pattern $text [string map [list MACRO $macro_master] {{MACRO/MACRO}}] text]
  set file [open $written w]
  puts -nonewline $file $text
  close $file
  puts "views: $written written, $renamed macro library names restored"
  exit
}

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/dfu_$corner.spef

# Port budgets from the built tree, without the SDC's driving cells: write_timing_model counts a
# port's driving cell into each of its arcs, and the chip's own drivers come on top at integration.
set source [open $sdc_func]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength [split $text "\n"]]} {
  error "views: the SDC has no set_driving_cell line to leave out"
}
set view_sdc $views/dfu_view_$corner.sdc
set target [open $view_sdc w]
puts $target [join $kept "\n"]
close $target
read_parasitics_and_constraints $views/dfu_$corner.spef $view_sdc

set scene [sta::find_scene $corner]
puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]

# Timing model
set library $views/dfu_$corner.lib
write_timing_model -scene $scene -library_name dfu_$corner -cell_name dfu $library

# Earliest and latest rising clock edge at the register clock pins, macros included
proc clock_arrivals {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    error "views: clock $clock reaches no register"
  }
  set early {}
  set late {}
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max]} {
      error "views: no clock arrival at [get_full_name $pin]"
    }
    if {$early eq "" || $min < [lindex $early 0]} {
      set early [list $min [get_full_name $pin]]
    }
    if {$late eq "" || $max > [lindex $late 0]} {
      set late [list $max [get_full_name $pin]]
    }
  }
  return [list [llength $pins] {*}$early {*}$late]
}

# Rise values of the clock tree arcs of a clock pin in the written Liberty, min then max
proc liberty_clock_tree {text port} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "views: the Liberty view has no pin $port"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);}
  set values {}
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $group -> rise]} {
      error "views: the Liberty view has no ${side}_clock_tree_path arc on $port"
    }
    lappend values $rise
  }
  return $values
}

# Clock insertion report
set source [open $library]
set liberty [read $source]
close $source
set lines [list "Clock insertion delay, $corner corner, ps" ""]
lappend lines [format "%-6s %-12s %10s %11s %11s %11s %11s" Clock Port "Clock pins" \
  "Arrival min" "Arrival max" "Liberty min" "Liberty max"]
set extremes {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  lassign [clock_arrivals $clock] count early early_pin late late_pin
  lassign [liberty_clock_tree $liberty $port] liberty_min liberty_max
  lappend lines [format "%-6s %-12s %10d %11.1f %11.1f %11.1f %11.1f" $clock $port $count \
    $early $late $liberty_min $liberty_max]
  lappend extremes [format "%s earliest %s, latest %s" $clock $early_pin $late_pin]
}
lappend lines "" {*}$extremes ""
lappend lines "Arrivals are of the rising edge at the register and macro clock pins, with the SDC's" \
  "derates and no driving cell on the clock port. The Liberty columns are the rise values of" \
  "min_clock_tree_path and max_clock_tree_path on the clock pin of dfu_$corner.lib, which" \
  "OpenSTA writes without the derates."
set report $views/clock_insertion_$corner.rpt
set target [open $report w]
puts $target [join $lines "\n"]
close $target
foreach line $lines {
  puts "views: $line"
}

# Copy an abstract LEF with its M7 obstructions replaced by stripes between the reserved tracks
proc write_m7_stripes {source target} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  set positions [lsort -integer -unique [$grid getGridX]]
  set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set die [$block getDieArea]
  # Every third track from the first, reaching back to the die's west edge, as the check reads it
  set first [lindex $positions 0]
  set first [expr {$first - ($first - [$die xMin]) / $pitch * $pitch}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set stripes {}
  set low [$die xMin]
  for {set x $first} {$x <= [$die xMax] + 3 * $pitch} {incr x [expr {3 * $pitch}]} {
    set high [expr {min($x - $reach, [$die xMax])}]
    if {$high > $low} {
      lappend stripes [format "     RECT %.3f %.3f %.3f %.3f ;" [microns $low] [microns [$die yMin]] \
        [microns $high] [microns [$die yMax]]]
    }
    set low [expr {$x + $reach}]
  }
  set input [open $source]
  set lines [split [read $input] "\n"]
  close $input
  set output {}
  set in_m7 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set in_m7 [expr {$name eq "M7"}]
      lappend output $line
      if {$in_m7} {
        lappend output {*}$stripes
        incr replaced
      }
      continue
    }
    if {$in_m7 && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    if {$in_m7 && ![regexp {^\s*$} $line]} {
      set in_m7 0
    }
    lappend output $line
  }
  if {$replaced != 1} {
    error "views: the abstract has $replaced M7 obstruction sections, expected one"
  }
  set file [open $target w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "views: M7 obstruction written as [llength $stripes] stripes between the reserved tracks"
}

# Abstract
if {$corner eq "slow"} {
  # Occupied layers are covered whole, except M7, whose obstruction becomes stripes between the
  # reserved tracks, each track left open by half a wire and a spacing on either side (the keep-out
  # of the M7 reservation check). The default bloat merged the M7 wires into one obstruction over
  # the whole block, and an unbloated abstract held 2.9 million rectangles (122 MB).
  write_abstract_lef -bloat_occupied_layers $views/dfu_occupied.lef
  write_m7_stripes $views/dfu_occupied.lef $views/dfu.lef
  file delete $views/dfu_occupied.lef
}
