set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level
set from_stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
if {![file readable $build/$from_stage.odb]} {
  puts "clock_report: cannot read $build/$from_stage.odb"
  exit 2
}
set corners {SS FF}
set ::clock_tree_built 1
if {[catch {source flow/open.tcl} message]} {
  puts "clock_report: cannot load $level: $message"
  exit 2
}
if {$from_stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/clock_report.spef
  foreach scene $corners {
    read_spef -corner $scene $build/clock_report.spef
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Mean of the early and late clock arrival at a pin, in ps
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# SINKS
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {[string match ICG* $master]} continue
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend registers $pin
}
if {![llength $registers]} {
  puts "clock_report: no register on clk in $build/$from_stage.odb"
  exit 2
}
set srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    lappend srams [$inst getName]
  } elseif {$master in $abstract_masters} {
    lappend slices [$inst getName]
  }
}

# SLICE INSERTION DELAY
# A slice's registers see the clock at its pin plus the tree delay that its timing view gives
proc insertion {scene} {
  set path [file dirname $::build]/ctc_slice/abstract/ctc_slice_$scene.lib
  if {[catch {open $path} view]} {
    puts "clock_report: cannot read $path"
    exit 2
  }
  set text [read $view]
  close $view
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\[^\"\]*values\\(\"(\[-0-9.e\]+)" $text -> $side]} {
      puts "clock_report: $path has no clock tree delay"
      exit 2
    }
  }
  set value [expr {($min + $max) / 2}]
  regexp {time_unit\s*:\s*"1([a-z]+)"} $text -> unit
  expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}
}

# REPORT
puts "clock report: $level, $from_stage, [llength $registers] registers on clk"
puts [format "%-6s %-34s %9s %9s %9s %9s" corner sinks min max mean spread]
foreach scene $corners {
  set times {}
  foreach pin $registers {
    set time [arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "clock_report: no clock arrival at the registers at $scene"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-6s %-34s %9.1f %9.1f %9.1f %9.1f" $scene registers $low $high $mean [expr {$high - $low}]]
  foreach name $srams {
    set time [arrival [get_pins $name/$sram_clock_pin] $scene]
    puts [format "%-6s %-34s %9.1f %9s %9s %9.1f" $scene [string map {\\ ""} $name] $time "" "" [expr {$time - $mean}]]
  }
  foreach name $slices {
    set pin_time [arrival [get_pins $name/$block_clock_pin] $scene]
    set time [expr {$pin_time + [insertion $scene]}]
    puts [format "%-6s %-34s %9.1f %9s %9s %9.1f" $scene "$name registers" $time "" "" [expr {$time - $mean}]]
  }
  with_output_to_variable text [list report_clock_skew -scenes $scene -digits 1]
  if {[regexp {([-0-9.]+)\s+setup skew} $text -> skew]} {
    puts [format "%-6s %-34s %9s %9s %9s %9.1f" $scene "timer setup skew, clock gates in" "" "" "" $skew]
  }
}
puts "SRAM and slice rows give the arrival and its offset from the registers' mean, in ps"
