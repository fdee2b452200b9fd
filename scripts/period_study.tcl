# Times a routed layout at another functional period, as it is, and writes each endpoint's worst
# setup path below a slack bound: one level (LEVEL=ctc_slice or ctc_top, from final.odb and
# final.spef) or both levels flat (LEVEL=flat). CLK_PERIOD gives the period to the constraints.
# Environment: LEVEL, BUILD, CORNER, STUDY_OUT (a table: slack, start, end), STUDY_BOUND (ps).
set bound [expr {[info exists ::env(STUDY_BOUND)] ? $::env(STUDY_BOUND) : 0.0}]
if {![info exists ::env(CLK_PERIOD)]} {
  error "period study: CLK_PERIOD is not set"
}
if {$::env(LEVEL) eq "flat"} {
  set ::env(FLAT_CORNER) $::env(CORNER)
  set ::env(FLAT_MODE) func
  set ::env(FLAT_OUT) $::env(STUDY_OUT)
  source scripts/flat_design.tcl
} else {
  set from_stage final
  set ::clock_tree_built 1
  source flow/open.tcl
  read_spef $build/final.spef
  set_propagated_clock [all_clocks]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {$bound * 1.0}] -sort_by_slack]
set out [open $::env(STUDY_OUT) w]
puts $out "# period [expr {$::env(CLK_PERIOD)}] ps, $::env(LEVEL) at $::env(CORNER), func: setup paths with slack below $bound ps, worst first"
puts $out "# worst setup [format %.1f [sta::worst_slack -max]] ps, endpoints listed [llength $paths]"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "[format %.1f [get_property $path slack]]\t$start\t$end"
}
close $out
# Whole paths: the worst few, and one for each pair of points in STUDY_DETAIL (start, tab, end)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(STUDY_OUT).paths
file delete -force $::env(STUDY_OUT).detail
if {[info exists ::env(STUDY_DETAIL)]} {
  set detail [open $::env(STUDY_DETAIL)]
  foreach line [split [read $detail] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] start end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay max -from $from -to $to -fields {fanout} -digits 1 >> $::env(STUDY_OUT).detail
  }
  close $detail
}
puts "period study $::env(LEVEL) $::env(CORNER): worst setup [format %.1f [sta::worst_slack -max]] ps, [llength $paths] endpoints below $bound ps"
