lassign $argv top file_list out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $::env(THREADS)
source flow/$top.tcl

# LIBRARIES
# Kit cells come first, since the first library sets the units (ps, fF)
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${tag}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
  read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# Every flop must have a scan twin for the swap after the floorplan: DFFHQN has SDFH,
# DFFLQN has SDFL. DFFHQx4, DFFLQx4 and the set/reset flop have none.
set_dont_use [concat $dont_use_cells SDF*]
set_tie_cells -per_port

# SOURCES
# The simulation models of the SRAMs stay out, since the Liberty views stand for them
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set path [string trim $line]
  if {$path eq "" || [string match #* $path] || [string match rtl/models/* $path]} continue
  lappend sources $path
}
close $list_file
if {$top eq "ctc_top"} {
  read_rtl -top $top -blackbox ctc_slice $sources
} else {
  read_rtl -top $top $sources
}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that
# the netlist pairs with the RTL register by register in sign-off's proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# BUILD
synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
