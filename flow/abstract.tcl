set from_stage final
set skip_drivers 1
set ::clock_tree_built 1
source flow/open.tcl
file mkdir $build/abstract

# TIMING VIEW
# One corner per session, so that each view has its own corner's clock to output times.
# The SDC's input drivers are left out, since the top's own cells drive the pins.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/abstract/${level}_$corner.spef
read_spef $build/abstract/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
