set from_stage place
set skip_drivers 1
source flow/open.tcl
file mkdir $build/abstract

# TIMING VIEW
# One corner per session, so that each view has its own corner's clock to output times
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
