# Closure of the routed ECO

source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PROJECT_ROOT)/flow/settings/leakage.tcl
source $::env(PROJECT_ROOT)/flow/settings/eco.tcl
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

# Move cells of hold paths under the margin one flavour slower where setup allows. The repair
# timed the clock nets that the balance made without their wires, so hold can move after the route
# (an eco trial on run 10's routed database missed by 4.9 ps at FF).
set slower [hold_step $build_dir/6_eco.spef $eco_route_hold_margin $eco_swap_setup_guard $speed_rounds]
puts "ECO: [dict size $slower] cells one flavour slower after the route"
dict for {name master} $slower {
  puts "ECO hold swap: $name $master -> [[[$block findInst $name] getMaster] getName]"
}
report_corners
puts "Electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# Worst register clock-pin slew at the slow corner, which bounds the typical one
set worst_slew 0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [sta::get_full_name $pin]
  }
}
puts [format "Worst register clock-pin slew, slow corner: %.1f ps at %s" $worst_slew $worst_pin]
crossing_margin 0
write_worst_endpoints $build_dir/6_eco_worst.tsv 20

close_stage 6_eco.odb
write_def $build_dir/6_eco.def
