set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach macro $abstract_masters {
  read_lef [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$macro/abstract/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without supply straps, names or routing tracks, and with the signal
# and clock wires of a routed layout. The image is drawn at three times its final size, since
# cells smaller than a pixel are left out. The image spans the die exactly, so that cells can be
# marked on it from their DEF places.
set wires [expr {[info exists ::env(PICTURE_WIRES)] ? "true" : "false"}]
set die [[ord::get_db_block] getDieArea]
set size [expr {max([$die dx], [$die dy])}]
save_image -resolution [expr {[ord::dbu_to_microns $size] / 2400.0}] \
  -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
