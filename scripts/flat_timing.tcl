source scripts/flat_design.tcl

# REPORT
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set report [open $out w]
puts $report "flat timing $::SIGNOFF_MODE $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $out
report_checks -path_delay min -group_path_count 5 -format end >> $out
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $out
puts "flat timing $::SIGNOFF_MODE $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
  error "flat timing misses in $::SIGNOFF_MODE at $corner"
}
