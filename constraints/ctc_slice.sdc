# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "ctc_slice.sdc: unknown mode $mode"
}

# CLOCK
# The functional period in ps: 1000 as released, or a speed grade's, which make passes in CLK_PERIOD
# and the grade's sign-off modes set as a variable (888 for speed grade 1125)
if {[info exists ::CLK_PERIOD]} {
  set func_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set func_period $::env(CLK_PERIOD)
} else {
  set func_period 1000.0
}
set period [expr {$mode eq "func" ? $func_period : 10000.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are characterized at the typical corner only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# CASE ANALYSIS
# Shift mode holds the scan enable high, and the functional mode holds it low
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DRIVERS AND LOADS
# The timing views for the top are written without drivers, since the top's own cells drive the pins
if {![info exists ::skip_drivers] || !$::skip_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# The budgets follow from the top. xb_* comes from the crossbar's output register
# over up to 220 um of buffered wire (clock to output 70 ps, wire 160 ps, 70 ps margin),
# and xb_ready and idle go back over the same distance to the top's logic.
# mc_* reaches the top's pins through a port buffer and a short wire, so the top's
# 400 ps outside budget grows by 50 ps. The reset comes from the top's synchronizer
# on the west edge, up to 450 um away.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Delays outside the slice in ps, by functional period: xb_* in, xb_ready and idle out,
# mc_* in and out, rst_n in. At 888 ps (speed grade 1125) the crossbar's wires and the reset keep
# their released delays, and the controller ports give the top 100 ps in and 80 ps out beside
# the 400 ps outside it, where the released top's port paths needed up to 97 ps and the slice
# rebuilt at 888 ps had 67 ps to spare on them (the design plan, section Speed grade 1125).
set budgets {
  1000 {xb_in 300 xb_out 500 mc_in 450 mc_out 450 rst_in 400}
  888  {xb_in 300 xb_out 500 mc_in 500 mc_out 480 rst_in 400}
}
# A period study times a layout at another period with the budgets it was built for (BUDGET_PERIOD)
set budget_period [expr {[info exists ::env(BUDGET_PERIOD)] ? $::env(BUDGET_PERIOD) : int($func_period)}]
if {![dict exists $budgets $budget_period]} {
  error "ctc_slice.sdc: no port budgets for a $budget_period ps period"
}
set budget [dict get $budgets $budget_period]

set xb_inputs [get_ports {xb_valid xb_data[*]}]
set mc_inputs [get_ports {mc_cmd_credit mc_fill_req_ready mc_fill_valid mc_fill_data[*] mc_wb_ready}]
set mc_outputs [get_ports {mc_cmd_valid mc_cmd[*] mc_fill_req_valid mc_fill_req_addr[*] mc_fill_ready mc_wb_valid mc_wb_addr[*] mc_wb_data[*]}]
set test_inputs [get_ports {scan_en scan_in[*]}]
set inputs [concat $xb_inputs $mc_inputs $test_inputs [get_ports rst_n]]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]

if {$mode eq "func"} {
  set_input_delay {*}$outside -max [dict get $budget xb_in] $xb_inputs
  set_output_delay {*}$outside -max [dict get $budget xb_out] [get_ports {xb_ready idle}]
  set_input_delay {*}$outside -max [dict get $budget mc_in] $mc_inputs
  set_output_delay {*}$outside -max [dict get $budget mc_out] $mc_outputs
  set_input_delay {*}$outside -max [dict get $budget rst_in] [get_ports rst_n]
  set_input_delay {*}$outside -max 500 $test_inputs
  set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
} else {
  set_input_delay {*}$outside -max 4000 $inputs
  set_output_delay {*}$outside -max 4000 [all_outputs]
}
