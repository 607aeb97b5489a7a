# Closure of the routed ECO

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/leakage.tcl
source $::env(PROJECT_ROOT)/flow/speed_step.tcl
open_routed 6_eco_routed.odb
read_parasitics_and_constraints $build_dir/6_eco.spef
crossing_margin 1
set block [ord::get_db_block]
puts "Timing after the ECO route, extracted"
report_corners
puts "Electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# Move cells of setup paths and drivers of slew violators left by the route to SLVT
set original [speed_step $build_dir/6_eco.spef]
puts "ECO: [dict size $original] cells moved to SLVT after the route"
dict for {name master} $original {
  puts "ECO SLVT: $name $master -> [[[$block findInst $name] getMaster] getName]"
}
report_corners
puts "Electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
crossing_margin 0
write_worst_endpoints $build_dir/6_eco_worst.tsv 20

close_stage 6_eco.odb
write_def $build_dir/6_eco.def
