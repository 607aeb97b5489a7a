# Flow session setup

source $::env(PROJECT_ROOT)/flow/settings/common.tcl
source $platform_dir/liberty_suppressions.tcl

# The fast RVT SIMPLE library is a later release with a few arcs fewer than the slow one.
suppress_message STA 1111

proc library_files {tag} {
  global platform_dir vt_flavors macro_master
  set files {}
  foreach vt $vt_flavors {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
  }
  lappend files [macro_library $tag]
  return $files
}

# OpenSTA keeps one library of a name, so each corner reads its own renamed copy of the
# macro's typical-only view.
proc macro_library {tag} {
  global platform_dir build_dir macro_master
  file mkdir $build_dir/lib
  set copy $build_dir/lib/${macro_master}_$tag.lib
  set source [open $platform_dir/lib/NLDM/$macro_master.lib]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*(\w+)\s*\)} $text "library(\\1_$tag)" text
  set target [open $copy.tmp w]
  puts -nonewline $target $text
  close $target
  file rename -force $copy.tmp $copy
  return $copy
}

proc read_libraries {} {
  global corner_tags
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    foreach file [library_files $tag] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_libraries {} {
  global platform_dir vt_flavors macro_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
}

proc set_flow_environment {} {
  global platform_dir dont_use_cells
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc open_stage {database} {
  global build_dir sdc_func
  puts "Reading $database"
  read_libraries
  read_db $build_dir/$database
  read_sdc $sdc_func
  set_flow_environment
}

# Open a routed database the way sign-off reads it: extracted parasitics of each corner first,
# then the SDC, whose port budgets count from the clock arrivals at the time it is read
proc open_routed {database} {
  global build_dir
  puts "Reading $database"
  read_libraries
  read_db $build_dir/$database
  set_flow_environment
}

proc read_parasitics_and_constraints {spef {sdc ""}} {
  global corner_tags sdc_func
  if {$sdc eq ""} {
    set sdc $sdc_func
  }
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# Extract the routed database, then time it on that extraction
proc extract_and_read {name} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_parasitics_and_constraints $build_dir/$name.spef
}

proc close_stage {database} {
  global build_dir
  puts "Writing $database"
  write_db $build_dir/$database.tmp
  file rename -force $build_dir/$database.tmp $build_dir/$database
}

proc find_macros {} {
  global macro_master
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend macros $inst
    }
  }
  return $macros
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
