source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc snap {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

# MACROS BY KIND
set slices {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $abstract_masters} {
    lappend slices [$inst getName]
  } elseif {$master in $macro_masters} {
    lappend srams [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set srams [lsort -dictionary $srams]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# DIE SIZE
# The notch sets the height: slice 3 ends at least notch_clearance below y = 0.6 H. The slice row
# with its two margins sets the width; slice 3 then lies east of 2W/3, under the notch.
# H is a multiple of 8.1 um, so that 2W/3 falls on a site and 0.6 H on a row.
set height_for_notch [expr {($slice_south_gap + $slice_height + $notch_clearance) / 0.6}]
set width_for_row [expr {$west_margin + 4 * $slice_width + 3 * $slice_channel + $east_margin}]
set width_for_east [expr {3.0 * ($slice_width + $east_margin)}]
set height [expr {max($height_for_notch, $width_for_row / 2, $width_for_east / 2)}]
set height [expr {ceil($height / 8.1 - 1e-6) * 8.1}]
set width [expr {2 * $height}]
set notch_x [expr {$width * 2 / 3}]
set notch_y [expr {$height * 0.6}]
puts "floorplan: die [format %.2f $width] x [format %.2f $height] um, notch from ([format %.2f $notch_x], [format %.2f $notch_y]),\
  height for the notch [format %.1f $height_for_notch], width for the slice row [format %.1f $width_for_row]"

set m $core_margin                   ;# short name for the polygons below
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# NOTCH
# The notch belongs to the neighbouring tile: no cell and no wire of this block on any layer
set notch [list [expr {int($notch_x * $dbu)}] [expr {int($notch_y * $dbu)}] [expr {int($width * $dbu)}] [expr {int($height * $dbu)}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
odb::dbBlockage_create $block {*}$notch

# SLICE ROW
# Channel order from the west, slice 3 at the east margin under the notch. The slices' pins sit
# on their own M5 tracks, which match the top's only where a slice's origin lies on a multiple of
# the M5 pitch, so each origin is put on a common multiple of that pitch and the site width.
# Rounding keeps every channel within slice_channel, which the tap halo clears of rows.
proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set track_pitch [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]
set site_step [expr {round($site_width * $dbu)}]
set slice_step [microns [expr {$track_pitch * $site_step / [gcd $track_pitch $site_step]}]]
set y [expr {ceil($slice_south_gap / $row_height - 1e-6) * $row_height}]
set x [snap [expr {$width - $east_margin - $slice_width}] $slice_step]
foreach name [lreverse $slices] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set x [expr {ceil(($x - $slice_channel - $slice_width) / $slice_step - 1e-6) * $slice_step}]
}

# DESCRIPTOR SRAMS
# One under each client's stretch of the north edge, cl0 westmost
set client_width [expr {($notch_x - 2 * $m) / [llength $srams]}]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_y [snap [expr {$height - $sram_north_gap - [microns [$sram_master getHeight]]}] $row_height]
set index 0
foreach name $srams {
  set x [snap [expr {$m + ($index + 0.5) * $client_width - [microns [$sram_master getWidth]] / 2}] $site_width]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
  incr index
}
foreach name [concat $slices $srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# TAPS
# The halo takes every row out of the channels, so the channels stay plain
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {max($slice_halo, $slice_channel / 2)}] -halo_width_y $slice_halo

# CONTROLLER PINS
# Each mcN_ pin stands straight under the matching mc_ pin of slice N
set index 0
foreach name $slices {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match mc_* $pin]} continue
    set port "$controller_prefix$index[string range $pin 2 end]"
    set box [$iterm getBBox]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0] \
      -force_to_die_boundary
  }
  incr index
}

# CLIENT PINS
# Each client's pins are spread in bit order over a stretch of the north edge centred on its descriptor SRAM
set index 0
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set center [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pins [lsort -dictionary [lmap port [get_ports $client_prefix${index}_*] { get_name $port }]]
  set step [expr {$client_pin_span / ([llength $pins] - 1)}]
  set x [expr {$center - $client_pin_span / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x $height] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  incr index
}

# WEST PINS
# Above the slice row, where the APB, reset and test logic stand
set west_pin_low [expr {$y + $slice_height + $notch_clearance}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[format %.2f $west_pin_low]-[format %.2f [expr {$height - $m}]]

# A later revision takes these pins from the base's floorplan DEF, because the pin placer's
# result follows the netlist and the pins are frozen with the base.
set frozen [expr {[info exists ::env(FROZEN_FLOORPLAN)] ? $::env(FROZEN_FLOORPLAN) : ""}]
if {$frozen eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  set handle [open $frozen]
  set lines [split [read $handle] \n]
  close $handle
  set in_pins 0
  set frozen_pins {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^PINS \d+ ;$} $line]} {
      set in_pins 1
    } elseif {$line eq "END PINS"} {
      set in_pins 0
    } elseif {$in_pins && [regexp {^- (\S+) \+ NET } $line -> pin]} {
      set boxes {}
    } elseif {$in_pins && [regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    } elseif {$in_pins && [regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} $line -> status x y]} {
      dict set frozen_pins $pin [list $status $x $y $boxes]
    }
  }
  set tech [ord::get_db_tech]
  foreach port [get_ports $west_pins] {
    set name [get_name $port]
    if {![dict exists $frozen_pins $name]} {
      error "floorplan: west pin $name is not in $frozen"
    }
    lassign [dict get $frozen_pins $name] status x y boxes
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
    $bpin setPlacementStatus PLACED
  }
  puts "floorplan: [llength [get_ports $west_pins]] west pins taken from $frozen"
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
