set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(FLAT_CORNER)
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set_thread_count $::env(THREADS)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach tag {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# BOTH NETLISTS
# The slice's routed netlist stands in each slice instance, so paths cross the level boundary
set build $::env(BUILD)
read_verilog $build/ctc_slice/final.v
read_verilog $build/ctc_top/final.v
link_design -hier ctc_top

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/ctc_top.sdc
if {[info exists ::env(FLAT_EDIT)]} {
  source $::env(FLAT_EDIT)
}
set_propagated_clock [all_clocks]
read_spef $build/ctc_top/final.spef
# The link flattens the slices, so their instance names are the first part of their cells' names
set slices [lsort -unique [lmap cell [get_cells u_slice*] { lindex [split [get_full_name $cell] /] 0 }]]
if {[llength $slices] != 4} {
  error "flat design: expected four slice instances, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path $slice $build/ctc_slice/final.spef
}
