set from_stage global_place
source flow/open.tcl
set_routing_layers -signal $signal_layers

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out inputs under case analysis, so the test inputs get their buffer here.
# Repair would take it out again on a net that the analysis holds constant, hence dont_touch.
foreach name $case_inputs {
  set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name] -buffer_name ${name}_buffer -net_name ${name}_buffered]
}
repair_design

# TIMING REPAIR AND LEGAL PLACEMENT
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/place_timing.txt
report_tns -digits 1 >> $build/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format end >> $build/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $build/place_paths.txt

# Worst paths as slack, start, end and the number of logic cells between them
set worst [open $build/place_worst.txt w]
foreach end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set pins [lreverse [[$end path] pins]]
  set data [lrange $pins [lsearch -exact $pins [$end startpoint]] end]
  set cells [lsort -unique [lmap pin [lrange $data 1 end-1] { get_full_name [get_property $pin instance] }]]
  puts $worst [format "%7.1f  %-60s %-60s %d" [expr {[$end slack] * 1e12}] \
    [get_full_name [$end startpoint]] [get_full_name [lindex $pins end]] [llength $cells]]
}
close $worst
report_design_area >> $build/place_timing.txt

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL*} $build/place.v
