# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the same net as
# the register leaf nearest the pin. Among the leaves, only those that reach the SRAM's clock
# port through buffers alone count (no clock gate on the way). Hung on the register leaf
# itself, the SRAM pin and its wire slowed that leaf's edges past the clock slew limit.
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  dict set leaves [$net getName] [list [clock_source $net] {*}[lrange [$driver getAvgXY] 1 2]]
}
set index 0
foreach {pin port} $sram_pins {
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf source leaf_x leaf_y
    if {$source ne $port} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "sram_clocks: no ungated leaf of $port for [[$pin getInst] getName]"
  }
  set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name clock_sram_$index
  incr index
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "clock tree: [[$pin getInst] getName] on $name, beside leaf [$leaf_buffer getName] at [format %.1f [expr {$best_distance / double($dbu)}]] um"
}
detailed_placement
global_connect
