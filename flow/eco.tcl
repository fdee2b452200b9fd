set from_stage route
set corners {SS FF}
set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING ON THE ROUTED WIRES
# The last repairs worked on global-route estimates, which read a few ps better than the
# extracted wires on the short port paths into the slices
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach scene $corners {
  read_spef -corner $scene $build/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup is repaired to 10 ps beyond the extracted slack, which covers the
# difference between this extraction and sign-off's on the slices' port paths
set eco_setup_margin 10
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ROUTE THE CHANGES
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

write_db $build/eco.odb
write_def $build/eco.def
