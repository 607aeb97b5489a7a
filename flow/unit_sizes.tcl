# Unit sizes synthesis

yosys -import

set build_dir $::env(UNIT_BUILD_DIR)
set top $::env(UNIT_TOP)
set flow_home $::env(FLOW_HOME)
set platform_dir $flow_home/platforms/asap7
set vt $::env(UNIT_VT_TAG)

set lib_args {}
foreach lib $::env(UNIT_LIBS) {
  lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(UNIT_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

proc step {text} {
  puts "unit_sizes: $text"
}

# Read the cells, the macros and the RTL
step "reading [llength $::env(UNIT_RTL_FILES)] RTL files"
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(UNIT_LIBS)

set blackboxes {}
foreach macro $::env(UNIT_MACROS) {
  lappend blackboxes --blackboxed-module $macro
}

read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
  {*}$::env(UNIT_RTL_FILES) $platform_dir/yoSys/cells_clkgate_$vt.v {*}$blackboxes
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# Run the coarse steps on the whole hierarchy
step "coarse synthesis"
synth -run :fine

# Keep the units, flatten everything else into them
# read_slang names each instance's module <module>$<instance path>.
set found {}
foreach module [tee -q -s result.string select -list-mod =*] {
  set split [string first {$} $module]
  if {$split < 0} {
    continue
  }
  set path [string range $module [expr {$split + 1}] end]
  if {[lsearch -exact $::env(UNIT_PATHS) $path] >= 0} {
    rtlil::set_attr -mod -uint $module keep_hierarchy 1
    lappend found $path
  }
}

foreach path $::env(UNIT_PATHS) {
  if {$path ne $top && [lsearch -exact $found $path] < 0} {
    error "unit_sizes: no module for instance $path"
  }
}

step "kept [llength $found] units, flattening the rest"
synth -flatten -run coarse:fine -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
opt -purge

# Map latches and flip-flops
step "mapping flip-flops"
techmap -map $platform_dir/yoSys/cells_latch_$vt.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Map the logic with the flow's area script
step "mapping logic with ABC, the longest step"

# Give ABC the platform's driver and load
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $constraints "set_load 3.898"
close $constraints

abc -script $flow_home/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
  -constr $build_dir/abc.constr -D $::env(UNIT_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y

# Write the statistics
step "writing statistics"
check -assert -mapped
tee -q -o $build_dir/unit_stat.txt stat -top $top {*}$lib_args
tee -q -o $build_dir/unit_stat.json stat -json -top $top {*}$lib_args
