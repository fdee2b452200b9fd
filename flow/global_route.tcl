set from_stage cts
set corners {SS FF}
set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $build/congestion.rpt -verbose

# TIMING REPAIR ON THE ROUTES
# The test inputs' trees are repaired without their case analysis, as after the clock tree
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports $case_inputs]
repair_design
read_sdc constraints/$level.sdc
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report $build/global_route_timing.txt
report_clock_skew > $report
foreach side {max min} {
  report_worst_slack -$side -digits 1 >> $report
  report_tns -$side -digits 1 >> $report
  foreach scene $corners {
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end >> $report
  }
}
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $build/global_route_paths.txt
report_design_area >> $report

write_db $build/global_route.odb
write_def $build/global_route.def
