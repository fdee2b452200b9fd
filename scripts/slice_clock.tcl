set from_stage final
set ::clock_tree_built 1
set skip_drivers 1
source flow/open.tcl
read_spef $build/final.spef

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "slice clock: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# SLICE PINS ON THE TOP
if {$level eq "ctc_top"} {
  foreach pin [get_pins u_slice*/$block_clock_pin] {
    puts [format "slice clock: %s %s arrival %.1f ps, slew %.1f ps" $corner [get_full_name $pin] [arrival $pin] \
      [get_property $pin slew_max]]
  }
  exit
}

# INSERTION INSIDE THE SLICE
# The port gets the slew that the top's trunk gives at the slice's pin and no driving cell, whose
# delay the slice's own clock report counts into every register (about 20 ps at SS)
set pin_slew {SS 17.4 FF 10.4}       ;# ps at the slices' clk pins on the routed top, release 1.0
set_input_transition [dict get $pin_slew $corner] [get_ports clk]
set times {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  lappend times [arrival $pin]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "slice clock: %s insertion min %.1f max %.1f mean %.1f ps over %d registers" $corner \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [llength $times]]
