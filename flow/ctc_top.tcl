# LIBRARIES
set vt_list {RVT LVT SLVT}
set macro_masters {fakeram_256x64}
set abstract_masters {ctc_slice}

# FLOORPLAN
set slice_south_gap 5.0              ;# die edge to the slice row
set notch_clearance 20.0             ;# slice 3 top to the notch, for the route to its north pins
set slice_channel 10.0               ;# between neighbouring slices, at most 12
set west_margin 12.0                 ;# least width west of slice 0; the APB, reset and test logic sit above the row
set east_margin 5.0                  ;# slice 3 to the east edge
set core_margin 1.08                 ;# die edge to core, 20 sites and 4 rows
set slice_halo 2.16                  ;# row keep-out around each slice, and the whole channel
set sram_halo 2.16
set sram_north_gap 12.0              ;# north edge to the descriptor SRAMs, for the P1 skid buffers
set tap_distance 25
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PINS
set client_prefix cl
set client_pin_span 60.0             ;# north-edge stretch of each client's 82 pins
set controller_prefix mc
set west_pins {clk rst_n pclk presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] pready prdata[*] pslverr scan_en test_mode scan_in[*] scan_out[*]}

# SCAN
set scan_clocks {clk 16 pclk 1}      ;# the top's own flops: chains 0 to 15 on clk, chain 16 on pclk
set block_chains 4                   ;# chain N continues through slice N/4, chain N%4
set sync_first_stages {*.meta* *.stages\[0\]*}

# POWER GRID
set rail_width 0.018
set strap_pitch 5.4
set m5_width 0.12
set m5_offset 0.3
set m6_width 0.288
set m6_offset 0.513
set m7_width 0.544                   ;# the widest M7 in the width table, under the 0.64 um limit
set m7_pitch 2.16                    ;# 2.5 times as dense as M8 and M9, for the drop into the slices' M6 pins
set m7_end_clearance 0.1             ;# least gap between an M7 strap edge and a slice's M6 pin end
set upper_width 1.6
set upper_pitch 5.4
set upper_offset 2.7
set v6_cut_pitch 0.078               ;# V6 cuts 45 nm apart at least
set v8_cut_pitch 0.114

# PLACEMENT
set case_inputs {scan_en test_mode}  ;# held by case analysis in both modes
set place_density 0.62
set dont_use_cells {DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set setup_margin 0

# CLOCK TREE
set clock_layers M4-M7
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L   ;# steps of the register branch's delay against the slices
set trunk_repeat 80.0                ;# um between trunk repeaters
set trunk_gap 3.0                    ;# um from the slice row's top edge to the trunk
set clock_skew 30                    ;# ps, tree and routing reserve
set clock_slew 60                    ;# ps at register clock pins, SS
set sram_clock_pin clk
set block_clock_pin clk
set hold_margin 5                    ;# ps kept at both corners for extraction and flat timing

# ROUTING
set route_adjustment 0.25            ;# global routing capacity held back on every signal layer
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
