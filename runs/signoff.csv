name,figure,value
dfu,bench_add128_issue_interval,1
dfu,bench_add64_burst_interval,1
dfu,bench_add_issue_interval,1
dfu,bench_arith128_cycles,9235
dfu,bench_arith64_cycles,4787
dfu,bench_cycles,16132
dfu,bench_dbg_read_latency_max,4
dfu,bench_div128_issue_interval,72
dfu,bench_div64_issue_interval,36
dfu,bench_mixed128_add_rate,0.562
dfu,bench_mul128_issue_interval,17
dfu,bench_mul64_issue_interval,8
dfu,bench_mul_digits,2
dfu,bench_special_cycles,4213
dfu,bench_workload_cycles,14943
dfu,bench_workload_operations,2000
dfu,cell_area_um2,11930.6
dfu,core_area_um2,23612.7
dfu,die_area_um2,24977.9
dfu,div_cycles_per_digit,2
dfu,excepted_endpoints,0
dfu,exceptions,2
dfu,hold_slack_ns,0.002753
dfu,mul128_digits_before_last_cycle,32
dfu,mul64_digits_before_last_cycle,14
dfu,period_ns,1.0416
dfu,power_mw,47.5766
dfu,setup_slack_ns,0.005009
dfu,synth_cells,89667
dfu,timed_endpoints,37602
dfu,wire_length_um,577174
