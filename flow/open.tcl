set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level.tcl
set_thread_count $::env(THREADS)

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach macro $abstract_masters {
  read_lef [file dirname $build]/$macro/abstract/$macro.lef
}

# LIBERTY
# Kit cells come first, since the first library sets the units (ps, fF). A stage that
# repairs at both corners sets corners before it sources this file, and the others get one.
if {![info exists corners]} {
  set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_list {
    set tag [string map {VT ""} $vt]
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
  foreach macro $abstract_masters {
    read_liberty {*}$scope [file dirname $build]/$macro/abstract/${macro}_$corner.lib
  }
}
set corner [lindex $corners 0]

# DESIGN
if {[info exists from_stage]} {
  read_db $build/$from_stage.odb
} else {
  read_verilog $build/synth.v
  link_design $level
}
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
