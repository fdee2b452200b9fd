source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# MEASURED AREA
# Flops are counted at the area of the scan twin that replaces them after this stage, and the
# whole at the area that it will have once placement has buffered and resized it
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match DFF?QN* $name]} {
    set master [[ord::get_db] findMaster [string map {DFFHQN SDFH DFFLQN SDFL} $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# SRAM COLUMNS
# Each column holds one tag SRAM at the south end and the data SRAMs of the same ways above it
set tag_srams [lsort [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? [$inst getName] : [continue]} }]]
set data_srams [lsort [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]} }]]
set half [expr {[llength $data_srams] / 2}]
set columns [list \
  [concat [lindex $tag_srams 0] [lrange $data_srams 0 [expr {$half - 1}]]] \
  [concat [lindex $tag_srams 1] [lrange $data_srams $half end]]]

set macro_area 0.0
set column_height 0.0
set macro_width 0.0
foreach name [lindex $columns 0] {
  set master [[$block findInst $name] getMaster]
  set column_height [expr {$column_height + [$master getHeight] / double($dbu) + $column_gap}]
  set macro_width [expr {max($macro_width, [$master getWidth] / double($dbu))}]
}
set column_height [expr {$column_height - $column_gap + [llength [lindex $columns 0]] * $sram_pin_pitch}]
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# CORE SIZE
set rows [expr {int(ceil($column_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {$cell_area * $placement_growth * 100.0 / $utilization + $macro_area}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts "floorplan: cells [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2,\
  core [format %.3f $core_width] x [format %.3f $core_height] um"

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# SRAM PLACEMENT
# West column mirrored and east column upright, so that both pin edges face the logic.
# Each SRAM starts on a multiple of the M4 track pitch, which puts its M4 pins on tracks;
# off the tracks the router finds no access to them.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
foreach column $columns x [list $core_left [expr {$core_right - $macro_width}]] orient {MY R0} {
  set y $core_bottom
  foreach name $column {
    set master [[$block findInst $name] getMaster]
    set y [expr {ceil($y / $sram_pin_pitch - 1e-6) * $sram_pin_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set y [expr {$y + [$master getHeight] / double($dbu) + $column_gap}]
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set middle [expr {$die_width / 2}]
place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list $middle [expr {[$die yMax] / double($dbu)}]] \
  -force_to_die_boundary
set west_end [expr {$core_left + $macro_width}]
set east_end [expr {$core_right - $macro_width}]
set_io_pin_constraint -pin_names [get_ports $control_pins] -region top:$west_end-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:[expr {$middle + 2}]-$east_end
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$core_left-$core_right
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $build/floorplan.odb
write_def $build/floorplan.def
