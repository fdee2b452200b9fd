set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level.tcl"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]

# TARGETS OF THE SPECIFICATION
set revision [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set utilization_targets {base 51.0 fastclear 55.0}   ;# percent at placement, by revision
set utilization_tolerance 2.0
set slvt_share_limit 25.0
set slice_chain_spread 1.0       ;# percent, a slice's four chains against each other
set top_chain_spread 5.0         ;# percent, top chains 0 to 15 against their mean
set channel_limit 12.0
set notch_clearance_limit 20.0
set top_layer [dict get {ctc_slice M5 ctc_top M7} $level]
set chain_count [dict get {ctc_slice 4 ctc_top 17} $level]

# INPUTS
if {![dict exists $utilization_targets $revision]} {
  puts "check_floorplan: no utilization target for the revision $revision"
  exit 2
}
set utilization_target [dict get $utilization_targets $revision]
set passed 0
set failed 0
proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $item: $detail"
  } else {
    incr ::failed
    puts "FAIL  $item: $detail"
  }
}
if {[catch {source $settings} message]} {
  puts "check_floorplan: cannot read the settings $settings: $message"
  exit 2
}
if {![file readable $database] || [catch {read_db $database} message]} {
  puts "check_floorplan: cannot read the database $database"
  exit 2
}
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# CELLS
set cell_area 0.0
set cells {}
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
verdict [expr {$share <= $slvt_share_limit}] "SLVT share" "[format %.1f $share]% of [llength $cells] cells, at most $slvt_share_limit%"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set highest [$tech findLayer $top_layer]
set setting_top [$tech findLayer [lindex [split $signal_layers -] 1]]
verdict [expr {$setting_top ne "NULL" && [$setting_top getRoutingLevel] <= [$highest getRoutingLevel]}] \
  "signal layers" "flow setting $signal_layers, at most $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$highest getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] signal pins above $top_layer"

# KEEP-OUTS
# No cell may stand in the halo around a macro, where its pins and supply need the room
set halos {}
foreach macro $macros {
  set halo [expr {[[$macro getMaster] getName] in $abstract_masters ? $slice_halo : ($level eq "ctc_top" ? $sram_halo : $macro_halo)}]
  set box [$macro getBBox]
  lappend halos [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
    [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "macro keep-outs" "$intruders cells inside a macro's halo"

# PIN SIDES
# Edge of each port: N, S, W, E, or - for a pin away from the die edge
proc side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} { return N }
  if {[$box yMin] <= [$die yMin]} { return S }
  if {[$box xMin] <= [$die xMin]} { return W }
  if {[$box xMax] >= [$die xMax]} { return E }
  return -
}
proc ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match [string map {\[ \\[ \] \\]} $pattern] [string map {\\ ""} [$bterm getName]]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}
proc misplaced {bterms edge} {
  llength [lmap bterm $bterms { expr {[side $bterm] eq $edge ? [continue] : [$bterm getName]} }]
}
proc center_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# SCAN CHAINS
# Each chain is traced from its scan input through SI and QN to its scan output
set chain_lengths {}
set last_flops {}
set traced 0
set scan_total [llength [lmap inst $cells { expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]} }]]
set inner_lengths {}
if {$level eq "ctc_top"} {
  set inner_file [file dirname $build]/ctc_slice/check_chains.txt
  if {![file readable $inner_file]} {
    puts "check_floorplan: cannot read the slice's chains in $inner_file"
    exit 2
  }
  set handle [open $inner_file]
  set inner_lengths [string trim [read $handle]]
  close $handle
}
# The next link of a chain from a net: an SI pin, a scan input of a hardened block or the
# chain's scan output, through the buffers and inverters that repair put on the way and the
# scan enable's gate in front of a block
proc next_link {net chain} {
  set block [ord::get_db_block]
  set output [$block findBTerm scan_out\[$chain\]]
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {$output in [$net getBTerms]} {
      return [list end]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        return [list block $inst $inner]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|AND2)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list broken]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  while {1} {
    set link [next_link $net $chain]
    set kind [lindex $link 0]
    if {$kind in {end broken}} break
    set inst [lindex $link 1]
    if {$kind eq "flop"} {
      incr length
      incr traced
      set last [string map {\\ ""} [$inst getName]]
      set net [[$inst findITerm QN] getNet]
    } else {
      set inner [lindex $link 2]
      incr length [lindex $inner_lengths $inner]
      set net [[$inst findITerm scan_out\[$inner\]] getNet]
    }
    if {$length > 100000} break
  }
  if {$kind ne "end"} {
    set length -1
  }
  lappend chain_lengths $length
  lappend last_flops $last
}
set broken [llength [lsearch -all $chain_lengths -1]]
verdict [expr {$broken == 0}] "scan chains" "$chain_count chains expected, [expr {$chain_count - $broken}] reach their scan output"

# CHAIN BALANCE
# A slice's four chains within 1% of each other, the top's chains 0 to 15 within 5% of their mean
if {$level eq "ctc_slice"} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  verdict [expr {$broken == 0 && $spread <= $slice_chain_spread}] "chain balance" \
    "chains of $shortest to $longest flops, [format %.2f $spread]% apart, at most $slice_chain_spread%"
} else {
  set core_chains [lrange $chain_lengths 0 15]
  set mean [expr {([tcl::mathop::+ {*}$core_chains]) / 16.0}]
  set spread 0.0
  foreach length $core_chains {
    set spread [expr {max($spread, 100.0 * abs($length - $mean) / $mean)}]
  }
  verdict [expr {$broken == 0 && $spread <= $top_chain_spread}] "chain balance" \
    "chains 0 to 15 of [tcl::mathfunc::min {*}$core_chains] to [tcl::mathfunc::max {*}$core_chains] flops, up to [format %.2f $spread]% from their mean of [format %.1f $mean], at most $top_chain_spread%"
}
verdict [expr {$traced == $scan_total}] "scan flops" "$traced of $scan_total scan flops lie on a chain"
set bad_ends {}
foreach last $last_flops {
  foreach pattern $sync_first_stages {
    if {[string match $pattern $last]} {
      lappend bad_ends $last
    }
  }
}
verdict [expr {[llength $bad_ends] == 0}] "chain ends" "[llength $bad_ends] chains end on a synchronizer's first stage"
# The top reads the slice's chain lengths, so an edited database leaves them alone
if {$level eq "ctc_slice" && $broken == 0 && ![info exists ::env(CHECK_EDIT)]} {
  set handle [open $build/check_chains.txt w]
  puts $handle $chain_lengths
  close $handle
}

# SLICE
if {$level eq "ctc_slice"} {
  set macro_area 0.0
  foreach macro $macros {
    set master [$macro getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free}]
  # The base sized the frozen outline, so it is held to its target both ways. A later revision
  # fills the same outline with whatever its RTL needs, so only the upper bound applies.
  if {$revision eq "base"} {
    verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "utilization" \
      "[format %.1f $utilization]% of the core less the SRAMs, target $utilization_target +- $utilization_tolerance for the $revision revision"
  } else {
    verdict [expr {$utilization <= $utilization_target + $utilization_tolerance}] "utilization" \
      "[format %.1f $utilization]% of the core less the SRAMs, at most [expr {$utilization_target + $utilization_tolerance}] (about $utilization_target expected) for the $revision revision"
  }

  # Two columns against the core's west (mirrored) and east (upright) edges, each a tag SRAM under its data SRAMs
  foreach edge {west east} orient {MY R0} {
    set column {}
    foreach macro $macros {
      set box [$macro getBBox]
      set x [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
      if {$x >= 0 && $x < 0.1 * $dbu} {
        lappend column [list [$box yMin] [[$macro getMaster] getName] [$macro getOrient]]
      }
    }
    set column [lsort -integer -index 0 $column]
    set kinds [lmap item $column { lindex $item 1 }]
    set orients [lsort -unique [lmap item $column { lindex $item 2 }]]
    verdict [expr {$kinds eq {fakeram7_128x64 fakeram_256x64 fakeram_256x64} && $orients eq $orient}] \
      "$edge SRAM column" "from the south: $kinds, turned $orients"
  }

  set north [ports [concat $north_pins $control_pins $clock_pin]]
  set south [ports $south_pins]
  verdict [expr {[misplaced $north N] == 0}] "north pins" "[misplaced $north N] of [llength $north] off the north edge"
  verdict [expr {[misplaced $south S] == 0}] "south pins" "[misplaced $south S] of [llength $south] off the south edge"
}

# TOP
if {$level eq "ctc_top"} {
  set polygon [[$block getDieAreaPolygon] getPoints]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set notch_x [expr {$width * 2 / 3}]
  set notch_y [expr {$height * 0.6}]
  set corner_found 0
  foreach point $polygon {
    lassign $point x y
    if {abs([microns $x] - $notch_x) < 0.06 && abs([microns $y] - $notch_y) < 0.28} {
      set corner_found 1
    }
  }
  verdict [expr {[llength $polygon] == 6 && $corner_found && abs($width - 2 * $height) < 0.01}] "outline" \
    "[llength $polygon] corners, [format %.2f $width] x [format %.2f $height] um, notch corner at ([format %.2f $notch_x], [format %.2f $notch_y])"

  set in_notch 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMax]] > $notch_x + 0.01 && [microns [$box yMax]] > $notch_y + 0.01} {
      incr in_notch
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $notch_x + 0.01 && [microns [$box yMax]] > $notch_y + 0.01} {
      incr in_notch
    }
  }
  verdict [expr {$in_notch == 0}] "notch" "$in_notch rows and cells in the notch"

  set slices [lsort -dictionary -index 0 [lmap macro $macros { expr {[[$macro getMaster] getName] in $abstract_masters ? [list [$macro getName] $macro] : [continue]} }]]
  set slices [lmap item $slices { lindex $item 1 }]
  set previous ""
  set channels {}
  set heights {}
  foreach slice $slices {
    set box [$slice getBBox]
    lappend heights [format %.2f [microns [$box yMin]]]
    if {$previous ne ""} {
      lappend channels [format %.2f [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]]
    }
    set previous $slice
  }
  verdict [expr {[llength $channels] == 3 && [tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= $channel_limit}] \
    "channels" "$channels um between slices 0 to 3 in order, at most $channel_limit"
  verdict [expr {[tcl::mathfunc::min {*}$heights] >= 3.0 && [tcl::mathfunc::max {*}$heights] <= 8.0}] \
    "slice row" "slices start $heights um above the south edge"
  set last [[lindex $slices end] getBBox]
  set clearance [expr {$notch_y - [microns [$last yMax]]}]
  verdict [expr {[microns [$last xMin]] >= $notch_x - 0.01 && $clearance >= $notch_clearance_limit}] "slice 3 under the notch" \
    "west edge at [format %.2f [microns [$last xMin]]] um against 2W/3, [format %.2f $clearance] um below the notch, at least $notch_clearance_limit"

  set clients_in_order 1
  set previous_x -1
  set client_spans {}
  for {set client 0} {$client < 4} {incr client} {
    set pins [ports $client_prefix${client}_*]
    set xs [lmap bterm $pins { center_x $bterm }]
    set east [lmap bterm $pins { expr {[side $bterm] eq "N" && [microns [center_x $bterm]] < $notch_x ? [continue] : [$bterm getName]} }]
    verdict [expr {[llength $pins] > 0 && [llength $east] == 0}] "client $client pins" \
      "[llength $east] of [llength $pins] off the north edge west of the notch"
    set mean [expr {[tcl::mathop::+ {*}$xs] / max(1, [llength $xs])}]
    if {$mean <= $previous_x} {
      set clients_in_order 0
    }
    set previous_x $mean
    lappend client_spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  verdict $clients_in_order "client order" "cl0 to cl3 from west to east"

  foreach slice $slices index {0 1 2 3} {
    set box [$slice getBBox]
    set pins [ports $controller_prefix${index}_*]
    set off [lmap bterm $pins { expr {[side $bterm] eq "S" && [center_x $bterm] >= [$box xMin] && [center_x $bterm] <= [$box xMax] ? [continue] : [$bterm getName]} }]
    verdict [expr {[llength $pins] > 0 && [llength $off] == 0}] "controller $index pins" "[llength $off] of [llength $pins] not on the south edge under slice $index"
  }

  set west [ports $west_pins]
  verdict [expr {[misplaced $west W] == 0}] "west pins" "[misplaced $west W] of [llength $west] off the west edge"

  set srams [lsort -dictionary -index 0 [lmap macro $macros { expr {[[$macro getMaster] getName] in $macro_masters ? [list [$macro getName] $macro] : [continue]} }]]
  set under 0
  foreach item $srams span $client_spans {
    set box [[lindex $item 1] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      incr under
    }
  }
  verdict [expr {$under == [llength $srams] && $under == 4}] "descriptor SRAMs" "$under of [llength $srams] under their client's pins"
}

puts "$level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
