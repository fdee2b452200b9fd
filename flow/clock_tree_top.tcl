set from_stage place
set corners {SS FF}
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A clock buffer placed at x, y (um) from the net in to a new net out
proc clock_buffer {name master x y in} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in
  set out [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $out
}

# MACRO CLOCK PINS
# Slices come off the clock net for their trunk, and SRAMs until the tree is built
set clock_net [[$block findBTerm clk] getNet]
set slices {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $abstract_masters} {
    lappend slices $inst
    [$inst findITerm $block_clock_pin] disconnect
  } elseif {$master in $macro_masters} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_pins $pin clk
    $pin disconnect
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]

# REGISTER TREE
# Built first, on the top's own sinks, from the clock port
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none
source flow/sram_clocks.tcl
if {[llength [$clock_net getITerms]] != 1} {
  error "clock tree: the clock port drives [llength [$clock_net getITerms]] cells, not the tree's root alone"
}
set register_root [[[lindex [$clock_net getITerms] 0] getInst] getName]

# SLICE TRUNK
# A balanced trunk from the clock port through the corridor above the slice row: repeaters
# to the middle of the row, one branch buffer between each pair of slices and one tap
# buffer over each slice's clock pin
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [$port_box xMax]]
set port_y [microns [$port_box yMin]]
set pins {}
foreach slice $slices {
  lappend pins [microns [lindex [[$slice findITerm $block_clock_pin] getAvgXY] 1]]
}
set row_top [microns [[[lindex $slices 0] getBBox] yMax]]
set trunk_y [expr {$row_top + $trunk_gap}]
set middle [expr {([lindex $pins 1] + [lindex $pins 2]) / 2}]
set distance [expr {abs($middle - $port_x) + abs($port_y - $trunk_y)}]
set repeaters [expr {int(ceil($distance / $trunk_repeat))}]
set net $clock_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {($index - 1) / double($repeaters)}]
  set net [clock_buffer clock_trunk_$index $trunk_buffer [expr {$port_x + 1.0 + $share * ($middle - $port_x)}] \
    [expr {$port_y + $share * ($trunk_y - $port_y)}] $net]
}
set middle_net [clock_buffer clock_trunk_middle $trunk_buffer $middle $trunk_y $net]
foreach pair {{0 1} {2 3}} {
  lassign $pair west east
  set branch_x [expr {([lindex $pins $west] + [lindex $pins $east]) / 2}]
  set branch_net [clock_buffer clock_branch_$west$east $trunk_buffer $branch_x $trunk_y $middle_net]
  foreach index $pair {
    set tap_net [clock_buffer clock_tap_$index $trunk_buffer [lindex $pins $index] $trunk_y $branch_net]
    [[lindex $slices $index] findITerm $block_clock_pin] connect $tap_net
  }
}
set trunk [lmap inst [$block getInsts] { expr {[string match clock_* [$inst getName]] ? [$inst getName] : [continue]} }]
detailed_placement
global_connect

# BALANCE AGAINST THE SLICES
# The top's registers should see the clock when the slices' registers do: at a slice's clock
# pin plus the insertion delay that its timing view gives, taken midway between the view's
# shortest and longest tree paths. Delay buffers go in at the root of whichever branch is
# early, one at a time, until the two lie within half a buffer's delay.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "clock tree: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}
proc insertion {scene} {
  set view [open [file dirname $::build]/ctc_slice/abstract/ctc_slice_$scene.lib]
  set text [read $view]
  close $view
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\[^\"\]*values\\(\"(\[-0-9.e\]+)" $text -> $side]} {
      error "clock tree: the slice's $scene view has no clock tree delay"
    }
  }
  set value [expr {($min + $max) / 2}]
  regexp {time_unit\s*:\s*"1([a-z]+)"} $text -> unit
  expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}
}
proc offset {scene} {
  set slice_time 0.0
  foreach slice $::slices {
    set slice_time [expr {$slice_time + [arrival [$slice getName]/$::block_clock_pin $scene]}]
  }
  set slice_time [expr {$slice_time / [llength $::slices] + [insertion $scene]}]
  set register_time [mean_clock_arrival clk $scene]
  puts [format "clock tree: %s slices %.1f ps, top registers %.1f ps" $scene $slice_time $register_time]
  expr {$slice_time - $register_time}
}

set step 0.0
for {set round 0} {$round < 16} {incr round} {
  set gap [offset SS]
  if {abs($gap) <= $step / 2 || ($step == 0.0 && abs($gap) < 5.0)} break
  if {$gap > 0} {
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $register_root/A] \
      -buffer_name clock_delay_$round -net_name clock_delay_$round]
  } else {
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins clock_trunk_1/A] \
      -buffer_name clock_delay_$round -net_name clock_delay_$round]
  }
  lappend trunk [get_name $buffer]
  detailed_placement
  estimate_parasitics -placement
  set step [expr {abs($gap - [offset SS])}]
}
offset FF
set_dont_touch $trunk

source flow/post_cts.tcl
