# Speed step after leakage recovery

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/leakage.tcl
source $::env(PROJECT_ROOT)/flow/speed_step.tcl
open_routed 6_leakage.odb
read_parasitics_and_constraints $build_dir/6_eco.spef
crossing_margin 1

puts "Before the speed step"
report_corners
puts "Slew violations: [sta::max_slew_violation_count]"

set original [speed_step $build_dir/6_eco.spef]
puts "Speed stage: [dict size $original] cells moved to SLVT, [sta::max_slew_violation_count] slew violations"
report_corners
crossing_margin 0
write_worst_endpoints $build_dir/6_speed_worst.tsv 20

close_stage 6_speed.odb
