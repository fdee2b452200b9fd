set from_stage place
source flow/open.tcl
set block [ord::get_db_block]

# A bad input for the check's own test edits the database here
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set failed 0
set passed 0
proc verdict {ok name detail} {
  global failed passed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

# LEGAL PLACEMENT
set legal [expr {![catch {check_placement -verbose} message]}]
verdict $legal "placement" [expr {$legal ? "check_placement is clean" : $message}]

# MACROS
# Inside the die, on the manufacturing grid, placed and firm, and apart from each other
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "[$inst getName] outside the die"
  }
  if {$x % $grid || $y % $grid} {
    lappend bad "[$inst getName] off the grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict [expr {[llength $bad] == 0}] "macros" "[llength $macros] macros, [llength $bad] illegal [lrange $bad 0 4]"

# SUPPLIES
# Every supply pin on a supply net, and each supply net in one piece
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open] == 0}] "supply pins" "[llength $open] unconnected [lrange $open 0 4]"
foreach net {VDD VSS} {
  set whole [expr {![catch {check_power_grid -net $net} message]}]
  verdict $whole "grid $net" [expr {$whole ? "in one piece" : $message}]
}

puts "$level placed: $passed passed, $failed failed"
if {$failed} {
  error "placed database fails $failed checks"
}
