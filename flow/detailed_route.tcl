set from_stage global_route
set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Rows are filled ahead of the router, so that it sees the fill cells' metal
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 1

write_db $build/route.odb
write_def $build/route.def
