set from_stage scan
source flow/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PHASE
# A strap that only grazes the end of a slice's M6 pin gets no via there, so the M7 offset is
# the one that keeps every strap edge furthest from the pin ends of all four slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $abstract_masters} continue
  if {[$inst getOrient] ne "R0"} {
    error "power grid: [$inst getName] is placed [$inst getOrient], and the pin ends below are taken for R0"
  }
  set origin [lindex [$inst getLocation] 0]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend pin_ends [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]
      }
    }
  }
}
set pin_ends [lsort -integer -unique $pin_ends]
if {[llength $pin_ends] == 0} {
  error "power grid: no M6 supply pin found on the slices"
}
set core_x [[$block getCoreArea] xMin]
set half_pitch [expr {round($m7_pitch * $dbu / 2)}]
set strap_half [expr {round($m7_width * $dbu / 2)}]
set best_gap -1
for {set offset 0} {$offset < $half_pitch} {incr offset} {
  set gap $half_pitch
  foreach end $pin_ends {
    set from_strap [expr {($end - $core_x - $offset) % $half_pitch}]
    set gap [expr {min($gap, abs($from_strap - $strap_half), abs($half_pitch - $strap_half - $from_strap))}]
  }
  if {$gap > $best_gap} {
    set best_gap $gap
    set m7_offset [expr {$offset / double($dbu)}]
  }
}
if {$best_gap < round($m7_end_clearance * $dbu)} {
  error "power grid: no M7 offset at a $m7_pitch um pitch keeps $m7_end_clearance um from the slices'\
    M6 pin ends (best [expr {$best_gap / double($dbu)}] um)"
}
puts "power grid: M7 offset $m7_offset um, strap edges at least [expr {$best_gap / double($dbu)}] um from\
  [llength $pin_ends] slice pin ends"

# CORE GRID
# Rails and M5 and M6 straps in the top's own rows, M7 to M9 over the whole die. Each pair of
# neighbouring layers has its own connect, because an M6 to M9 stack is dropped wherever an M8
# strap runs over the M6 strap, and that cut most VDD straps off M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $upper_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -pitch $upper_pitch -offset $upper_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SLICE GRID
# The slices' M6 straps are their supply pins, joined to the core grid's M7 straps above them.
# The halo stops the channels' M6 straps short of the slices, since a strap end that reaches
# over an M7 strap can otherwise come within M6 spacing of a slice's obstruction.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells [join $abstract_masters |] -halo $slice_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
write_def $build/pdn.def
