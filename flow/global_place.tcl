set from_stage pdn
source flow/open.tcl
set_routing_layers -signal $signal_layers

# FIRST GLOBAL PLACEMENT
global_placement -skip_io -density $place_density

# SCAN CHAINS
# Chains are cut from the placed flops, so they follow the placement rather than the netlist
source flow/scan_stitch.tcl

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -skip_io -incremental -timing_driven -density $place_density

write_db $build/global_place.odb
write_def $build/global_place.def
