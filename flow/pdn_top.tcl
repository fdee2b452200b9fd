set from_stage scan
source flow/open.tcl

# SLICES ON THE PIN TRACKS
# The slices' pins sit on M5 tracks of their own, which match the top's only where a slice's
# origin lies on a multiple of the M5 pitch; off it the router finds no access to any slice pin.
# Each slice moves west to the nearest multiple of the pitch that is also on the site grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set slice_step [expr {$pitch * $site / [gcd $pitch $site]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $abstract_masters} continue
  lassign [$inst getLocation] x y
  set aligned [expr {($x / $slice_step) * $slice_step}]
  if {$aligned != $x} {
    $inst setPlacementStatus PLACED
    $inst setLocation $aligned $y
    $inst setPlacementStatus FIRM
    puts "pdn: [$inst getName] moved [expr {($x - $aligned) / double($dbu)}] um west onto the M5 tracks"
  }
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps in the top's own rows; M8 and M9 over the whole die. M6 and M8
# both run east to west, so M6 joins the vertical M9 through M7 and M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $upper_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -pitch $upper_pitch -offset $upper_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' M6 straps are their supply pins; M9 crosses them and joins them through M7 and M8
define_pdn_grid -name slice -voltage_domains CORE -macro -cells [join $abstract_masters |]
add_pdn_connect -grid slice -layers {M6 M9} -cut_pitch 0.078

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
write_def $build/pdn.def
