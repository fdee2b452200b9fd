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

# FROZEN OUTLINE
# Since the freeze the die, rows, SRAM places and pins are read from the frozen floorplan, which
# must list exactly the netlist's ports. Without it the core is sized from the cell area.
set frozen [expr {[info exists ::env(FROZEN_FLOORPLAN)] ? $::env(FROZEN_FLOORPLAN) : ""}]
if {$frozen ne ""} {
  set handle [open $frozen]
  set lines [split [read $handle] \n]
  close $handle
  set section ""
  set frozen_rows {}
  set frozen_srams {}
  set frozen_pins {}
  set listed {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> units]} {
      set def_units $units
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> x0 y0 x1 y1]} {
      set frozen_die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP \d+ 0 ;$} $line -> x y orient count]} {
      lappend frozen_rows [list $x $y $orient $count]
    } elseif {[regexp {^(COMPONENTS|PINS) (\d+) ;$} $line -> section count]} {
      dict set listed $section $count
    } elseif {[regexp {^END } $line]} {
      set section ""
    } elseif {$section eq "COMPONENTS"} {
      if {[regexp {^- (\S+) (\S+) .*\+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> name master x y orient] && $master in $macro_masters} {
        dict set frozen_srams $name [list $x $y $orient]
      }
    } elseif {$section eq "PINS"} {
      if {[regexp {^- (\S+) \+ NET } $line -> pin]} {
        set boxes {}
      } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
      } elseif {[regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} $line -> status x y]} {
        dict set frozen_pins $pin [list $status $x $y $boxes]
      } elseif {$line ne "+ PORT"} {
        error "floorplan: line in the PINS of $frozen not understood: $line"
      }
    }
  }
  if {![info exists frozen_die] || ![info exists def_units] || ![dict exists $listed PINS]} {
    error "floorplan: no DIEAREA, UNITS or PINS in $frozen"
  }
  if {$def_units != $dbu} {
    error "floorplan: $frozen has $def_units units a micron, the database $dbu"
  }
  if {[dict size $frozen_pins] != [dict get $listed PINS] || [dict size $frozen_srams] != [llength $macros]} {
    error "floorplan: $frozen gives [dict size $frozen_pins] of [dict get $listed PINS] pins and\
      [dict size $frozen_srams] SRAMs for the netlist's [llength $macros]"
  }

  # Every port of the netlist and every frozen pin, both ways
  set ports [lmap bterm [$block getBTerms] { $bterm getName }]
  set unlisted [lmap port $ports { expr {[dict exists $frozen_pins $port] ? [continue] : $port} }]
  set extra [lmap pin [dict keys $frozen_pins] { expr {$pin in $ports ? [continue] : $pin} }]
  if {[llength $unlisted]} {
    error "floorplan: [llength $unlisted] netlist ports not in $frozen: [lrange $unlisted 0 9]"
  }
  if {[llength $extra]} {
    error "floorplan: [llength $extra] pins of $frozen not in the netlist: [lrange $extra 0 9]"
  }
}

# CORE SIZE
if {$frozen eq ""} {
  set rows [expr {int(ceil($column_height / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set core_area [expr {$cell_area * $placement_growth * 100.0 / $utilization + $macro_area}]
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  puts "floorplan: cells [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2,\
    core [format %.3f $core_width] x [format %.3f $core_height] um"

  initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
} else {
  # A DEF holds no core box. The base's core is its die less the margin, and the rows and SRAM
  # places that follow from it are compared with the DEF's below.
  lassign [lmap value $frozen_die { expr {$value / double($dbu)} }] die_left die_bottom die_right die_top
  set core_box [lmap value [list [expr {$die_left + $core_margin}] [expr {$die_bottom + $core_margin}] \
    [expr {$die_right - $core_margin}] [expr {$die_top - $core_margin}]] { format %.3f $value }]
  set free_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1]) - $macro_area}]
  puts "floorplan: cells [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2, frozen core $core_box um,\
    [format %.1f [expr {100.0 * $cell_area * $placement_growth / $free_area}]]% expected after placement"

  initialize_floorplan -site asap7sc7p5t -die_area [list $die_left $die_bottom $die_right $die_top] -core_area $core_box
}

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

# FROZEN ROWS AND SRAMS
if {$frozen ne ""} {
  set def_orient {R0 N R180 S MY FN MX FS}
  set rows_now [lmap row [$block getRows] { list {*}[$row getOrigin] [dict get $def_orient [$row getOrient]] [$row getSiteCount] }]
  if {[lsort $rows_now] ne [lsort $frozen_rows]} {
    error "floorplan: [llength $rows_now] rows differ from the [llength $frozen_rows] of $frozen"
  }
  foreach inst $macros {
    set place [list {*}[$inst getLocation] [dict get $def_orient [$inst getOrient]]]
    if {![dict exists $frozen_srams [$inst getName]] || [dict get $frozen_srams [$inst getName]] ne $place} {
      error "floorplan: [$inst getName] at $place, not where $frozen has it"
    }
  }
}

# PIN REGIONS
# Global placement reads these regions besides the pins themselves. A frozen outline sets them
# too, to be placed as the base was.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set middle [expr {$die_width / 2}]
set west_end [expr {$core_left + $macro_width}]
set east_end [expr {$core_right - $macro_width}]
set_io_pin_constraint -pin_names [get_ports $control_pins] -region top:$west_end-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:[expr {$middle + 2}]-$east_end
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$core_left-$core_right

# PINS
# A frozen pin keeps its shapes, layer and status from the DEF. The base's fixed pin is FIRM in
# the database, which DEF writes as FIXED, so FIXED goes back in as FIRM.
if {$frozen eq ""} {
  place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list $middle [expr {[$die yMax] / double($dbu)}]] \
    -force_to_die_boundary
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  set tech [ord::get_db_tech]
  foreach bterm [$block getBTerms] {
    lassign [dict get $frozen_pins [$bterm getName]] status x y boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {[$tech findLayer $layer] eq "NULL"} {
        error "floorplan: pin [$bterm getName] of $frozen on unknown layer $layer"
      }
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  }
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
