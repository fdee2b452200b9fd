set from_stage final
set corners {SS FF}
set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
set prefix $::env(ECO_PREFIX)

# TIMING ON THE RELEASED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/start.spef
foreach scene $corners {
  read_spef -corner $scene $out/start.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The router tracks every change from here, and fill comes back after legalization
remove_fillers
global_route -start_incremental

# REGISTERS BY NAME
# Synthesis suffixes a register's name with its kind, which can change with the RTL, so the
# patch names registers without it
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set base [lindex [split [string map {$_ \x01} $name] \x01] 0]
  if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    dict set registers $base $inst
  }
}

proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  dict get $::registers $name
}

# The net on a pin, which must have one
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  $iterm getNet
}

# PATCH CALLS
# Leaves are nets of the released layout; cells and their nets are added under the prefix
set patch_nets [dict create]
set added {}
set touched {}
set old_nets {}

proc patch_net {name} {
  if {![dict exists $::patch_nets $name]} {
    dict set ::patch_nets $name [odb::dbNet_create [ord::get_db_block] ${::prefix}_[string map {eco_ ""} $name]]
  }
  dict get $::patch_nets $name
}

# An input port's leaf is the net behind its port buffer. An input that had no load gets a
# buffer of the kind that the flow gives every other input.
proc port_leaf {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    return [[$first getInst] findITerm Y]
  }
  if {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block [$::db findMaster BUFx2_ASAP7_75t_R] ${::prefix}_input_$name]
    [$buffer findITerm A] connect $net
    lappend ::added $buffer
    lappend ::touched $net
    return [$buffer findITerm Y]
  }
  error "eco: input $name has [llength $loads] loads and no port buffer"
}

# A new register joins the clock branch, scan enable and scan chain of its reference register,
# right after it in the chain
proc eco_register {name master reference} {
  set block [ord::get_db_block]
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set peer [register_inst $reference]
  set inst [odb::dbInst_create $block $master_object $name]
  foreach pin {CLK SE} {
    set net [pin_net $peer $pin]
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
  set chain [pin_net $peer QN]
  set next {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  set ports [lmap bterm [$chain getBTerms] { expr {[string match scan_out* [$bterm getName]] ? $bterm : [continue]} }]
  if {[llength $next] + [llength $ports] != 1} {
    error "eco: [$peer getName] has no single scan successor"
  }
  set out [odb::dbNet_create $block ${::prefix}_[string map {\[ _ \] _ . _ $ _} [lindex [split $name $] 0]]_scan]
  [$inst findITerm QN] connect $out
  foreach successor [concat $next $ports] {
    $successor disconnect
    $successor connect $out
  }
  [$inst findITerm SI] connect $chain
  dict set ::registers [lindex [split [string map {$_ \x01} $name] \x01] 0] $inst
  lappend ::added $inst
  lappend ::touched $chain $out
}

proc eco_leaf {name kind args} {
  switch $kind {
    register {
      lassign $args inst pin
      set net [pin_net [register_inst $inst] $pin]
    }
    named - macro {
      lassign $args inst pin
      set net [pin_net [db_inst $inst] $pin]
    }
    port {
      set driver [port_leaf [lindex $args 0]]
      set net [$driver getNet]
      if {$net eq "NULL"} {
        set net [patch_net $name]
        $driver connect $net
      }
    }
    default {
      error "eco: leaf $name of kind $kind"
    }
  }
  dict set ::patch_nets $name $net
  lappend ::touched $net
}

proc eco_cell {name master connections} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object ${::prefix}_[string map {eco_ ""} $name]]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend ::added $inst
}

proc eco_endpoint {target pin net} {
  set inst [register_inst $target]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net]
  lappend ::old_nets $old
  lappend ::touched $old
}

source $::env(ECO_PATCH)

# DEAD LOGIC
# A cone that no endpoint reads any more goes, back to the registers and ports that fed it
set removed {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[catch {$net getName}]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend old_nets [$input getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
set touched [lmap net $touched { expr {[catch {$net getName}] ? [continue] : $net} }]

# PLACEMENT
# Each new cell starts at the middle of the cells that it connects to, and only the new cells
# move in legalization
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[$peer isPlaced]} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || ![$inst isPlaced]} continue
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TIMING OF THE NEW PATHS
estimate_parasitics -placement
set new_pins [get_pins -of_objects [get_cells [lmap inst $added { $inst getName }]]]
foreach side {max min} {
  foreach scene $corners {
    report_checks -path_delay $side -scenes $scene -through $new_pins -format end -group_path_count 20
  }
}

# ROUTE THE CHANGES
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/route_drc.rpt -verbose 1
check_placement -verbose

# SCAN CHAINS
# The top's own flops on each chain, traced from its scan input through the buffers that port
# buffering and hold repair put on it, in the form that stitching wrote, so the scan check can
# take the lengths from here
proc next_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    set found [next_scan_input $next [expr {$depth - 1}]]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return "NULL"
}

set lengths {}
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set count 0
  while {$net ne "NULL"} {
    set input [next_scan_input $net 16]
    if {$input eq "NULL"} break
    incr count
    set net [[[$input getInst] findITerm QN] getNet]
  }
  lappend lengths $count
}
puts "scan_stitch: [llength $lengths] chains, own flops [join $lengths { }]"

# RECORD
set record [open $out/changes.txt w]
puts $record "added [llength $added]: [join [lsort [lmap inst $added { $inst getName }]] { }]"
puts $record "removed [llength $removed]: [join [lsort $removed] { }]"
puts $record "rerouted [llength $touched]: [join [lsort [lmap net $touched { $net getName }]] { }]"
close $record
puts "eco: added [llength $added] cells, removed [llength $removed], rerouted [llength $touched] nets"

# OUTPUTS
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach scene $corners {
  read_spef -corner $scene $out/final.spef
}
set report $out/final_timing.txt
foreach side {max min} {
  report_worst_slack -$side -digits 1 >> $report
  report_tns -$side -digits 1 >> $report
  foreach scene $corners {
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end >> $report
  }
}
report_design_area >> $report
