source scripts/flat_design.tcl

# Mean of the early and late clock arrival at a pin, in ps
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# SINKS
# Registers on clk by level, without clock gates and SRAMs, as the clock report counts them
set sinks [dict create]
set cells [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  set group [expr {[regexp {^(u_slice[0-9])/} [get_full_name $inst] -> slice] ? $slice : "top"}]
  dict lappend cells [expr {$group eq "top" ? "top" : "slice"}] $inst
  set time [arrival $pin]
  if {$time ne ""} {
    dict lappend sinks $group $time
  }
}

# ARRIVALS
set report [open $out w]
puts $report "flat clock arrival, $::SIGNOFF_MODE $corner, ps from the top's clk pin"
puts $report [format "%-34s %8s %8s %8s %6s" sinks min max mean count]
foreach group [concat top $slices] {
  set times [dict get $sinks $group]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-34s %8.1f %8.1f %8.1f %6d" "$group registers" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [llength $times]]
}

# The slice's clk pin is hierarchical here and has no timing node, so its first clock buffer stands in
foreach slice $slices {
  foreach load [get_pins -of_objects [get_nets $slice/clk]] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
    if {![string match $slice/* [get_full_name $load]]} continue
    puts $report [format "%-34s %8.1f %8s %8s   slew %.1f" [get_full_name $load] [arrival $load] "" "" \
      [get_property $load slew_max]]
  }
}

# Port delays count from the register that the constraints pick near the mean arrival
set reference [lindex [at_mean_arrival clk] end]
if {[llength $reference] == 1} {
  puts $report [format "%-34s %8.1f   port reference" [get_full_name $reference] [arrival $reference]]
}
close $report

# PATHS BY DIRECTION
set top_cells [dict get $cells top]
set slice_cells [dict get $cells slice]
set inputs [get_ports {cl*_valid cl*_req[*] mc*_cmd_credit mc*_fill_req_ready mc*_fill_valid mc*_fill_data[*] mc*_wb_ready}]
set outputs [get_ports {cl*_ready mc*_cmd_valid mc*_cmd[*] mc*_fill_req_valid mc*_fill_req_addr[*] mc*_fill_ready mc*_wb_valid mc*_wb_addr[*] mc*_wb_data[*]}]
set primary [expr {$corner eq "SS" ? "max" : "min"}]
foreach {label from to} [list "top to slice" $top_cells $slice_cells "slice to top" $slice_cells $top_cells \
    "top to top" $top_cells $top_cells "slice to slice" $slice_cells $slice_cells \
    "ports to slice" $inputs $slice_cells "slice to ports" $slice_cells $outputs \
    "ports to top" $inputs $top_cells "top to ports" $top_cells $outputs] {
  foreach kind {max min} {
    set file [open $out a]
    puts $file "\n$label, $kind"
    close $file
    report_checks -path_delay $kind -from $from -to $to -group_path_count 3 -format end >> $out
    if {$kind eq $primary && $label in {"top to slice" "slice to top" "ports to slice"}} {
      report_checks -path_delay $kind -from $from -to $to -fields {slew cap fanout} -digits 1 >> $out
    }
  }
}
puts "flat clock $::SIGNOFF_MODE $corner: [file tail $out]"
