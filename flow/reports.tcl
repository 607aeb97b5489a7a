# Timing summary by corner

proc report_corners {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Write the worst setup endpoints at the slow corner and hold endpoints at the fast corner
proc write_worst_endpoints {file count} {
  set out [open $file w]
  foreach {kind delay corner} {setup max slow hold min fast} {
    set rows {}
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
                    -group_path_count $count -endpoint_path_count 1] {
      lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {
      puts $out [join [list $kind $corner {*}$row] "\t"]
    }
  }
  close $out
}
