set from_stage scan
source flow/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
