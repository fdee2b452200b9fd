# LIBRARIES
set vt_list {RVT LVT SLVT}
set macro_masters {fakeram_256x64 fakeram7_128x64}
set abstract_masters {}

# FLOORPLAN
set utilization 51.0                 ;# cell area over core area less macro area, in percent
set placement_growth 1.05            ;# cell area that placement repair adds, measured on the first layout
set core_margin 1.08                 ;# die edge to core, 20 sites and 4 rows
set column_gap 1.08                  ;# between SRAMs stacked in one column
set macro_halo 2.16                  ;# row keep-out around each SRAM
set sram_pin_pitch 0.048             ;# M4 track pitch, which the SRAMs' origins follow
set tap_distance 25
set signal_layers M2-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PINS
set north_pins {xb_valid xb_ready xb_data[*]}
set south_pins {mc_*}
set control_pins {rst_n scan_en scan_in[*] scan_out[*] idle}
set clock_pin clk

# SCAN
set scan_clocks {clk 4}               ;# chains of the slice's own flops, by clock
set block_chains 0
set sync_first_stages {*.meta* *.stages\[0\]*}

# POWER GRID
set rail_width 0.018
set strap_pitch 5.4
set m5_width 0.12
set m5_offset 0.3
set m6_width 0.288
set m6_offset 0.513

# PLACEMENT
set case_inputs {scan_en}            ;# held by case analysis in both modes
set place_density 0.62
set dont_use_cells {DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set setup_margin 0

# CLOCK TREE
set clock_layers M4-M5
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew 30                    ;# ps, tree and routing reserve
set clock_slew 60                    ;# ps at register clock pins, SS
set sram_clock_pin clk
set hold_margin 5                    ;# ps kept at both corners for extraction and flat timing

# ROUTING
set route_adjustment 0.25            ;# global routing capacity held back on every signal layer
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
