# TEST INPUT TREES
# Case analysis holds the test inputs constant, and a constant net has no slew, so repair
# would leave their trees as placement built them. Sign-off still measures their slew, so
# the analysis is lifted for this repair and comes back with the constraints below.
estimate_parasitics -placement
unset_case_analysis [get_ports $case_inputs]
repair_design

# CONSTRAINTS ON THE BUILT TREE
# Port delays are read again against the tree's mean register arrival
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

# TIMING REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/cts_timing.txt
report_clock_skew > $report
report_clock_latency >> $report
foreach side {max min} {
  report_worst_slack -$side -digits 1 >> $report
  report_tns -$side -digits 1 >> $report
  foreach scene $corners {
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end >> $report
  }
}
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/cts_paths.txt
report_design_area >> $report

write_db $build/cts.odb
write_def $build/cts.def
