# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "ctc_top.sdc: unknown mode $mode"
}

# CLOCKS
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
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM view is characterized at the typical corner only, so it takes twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# CASE ANALYSIS
# Shift mode holds scan enable and test mode high, and the functional mode holds them low
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set client_inputs [get_ports {cl*_valid cl*_req[*]}]
set client_outputs [get_ports cl*_ready]
set controller_inputs [get_ports {mc*_cmd_credit mc*_fill_req_ready mc*_fill_valid mc*_fill_data[*] mc*_wb_ready}]
set controller_outputs [get_ports {mc*_cmd_valid mc*_cmd[*] mc*_fill_req_valid mc*_fill_req_addr[*] mc*_fill_ready mc*_wb_valid mc*_wb_addr[*] mc*_wb_data[*]}]
set core_test_inputs [get_ports {scan_en test_mode}]
set core_test_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_test_inputs [get_ports scan_in\[$chain\]]
  lappend core_test_outputs [get_ports scan_out\[$chain\]]
}

set_input_delay {*}$outside -min 0 [concat $client_inputs $controller_inputs $core_test_inputs]
set_output_delay {*}$outside -min 0 [concat $client_outputs $controller_outputs $core_test_outputs]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 500 $client_inputs
  set_output_delay {*}$outside -max 500 $client_outputs
  set_input_delay {*}$outside -max 400 $controller_inputs
  set_output_delay {*}$outside -max 400 $controller_outputs
  set_input_delay {*}$outside -max 500 $core_test_inputs
  set_output_delay {*}$outside -max 500 $core_test_outputs
} else {
  set_input_delay {*}$outside -max 4000 [concat $client_inputs $controller_inputs $core_test_inputs]
  set_output_delay {*}$outside -max 4000 [concat $client_outputs $controller_outputs $core_test_outputs]
}

# In the functional mode scan_out only mirrors the last flop of each chain and carries no
# function. Chains 0 to 15 end in the slices, whose route to the west edge is longer than a
# core cycle, so these outputs are left untimed there. The shift mode times the same paths.
if {$mode eq "func"} {
  set_false_path -to $core_test_outputs
}

# APB PORTS
# Chain 16 holds the pclk flops, so its scan ports are timed against pclk too
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] scan_in[16]}]
set apb_outputs [get_ports {pready prdata[*] pslverr scan_out[16]}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs

# ASYNCHRONOUS RESETS
# rst_n and presetn are asynchronous at the pins and reach only their synchronizers, or every
# flop of their domain through the test bypass in shift. Their delay is bounded at one functional
# core period in both modes so that a reset edge lands within a cycle, and hold has no meaning without a clock.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB AND CORE CROSSINGS
# pclk and clk are asynchronous. Requests and acknowledges cross through two-flop synchronizers and
# the address, write data and read data are held stable while they are sampled, so the delay of
# every crossing is bounded at one core period and hold has no meaning between the clocks.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
