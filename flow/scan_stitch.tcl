set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The net on a pin or port, made if it has none
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$term getBlock] $name]
    $term connect $net
  }
  return $net
}

# Moves a port or block pin that the RTL tied off onto a chain net
proc join_chain {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

# The RTL gates a block's scan input with the scan enable: the gate's input on the chain head
proc scan_gate_input {pin head} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no net"
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $head} {
        return $input
      }
    }
  }
  error "scan_stitch: no gate joins [$head getName] to [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Flops by location, in bands across the core that run alternately east and west
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A chain must not end where its last output is a port or a synchronizer's first stage
proc fit_end {chain patterns} {
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $chain $last]
    set net [[$inst findITerm QN] getNet]
    set bad [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        set bad 1
      }
    }
    if {!$bad} break
  }
  concat [lreplace $chain $last $last] [list [lindex $chain $last]]
}

# Links the flops from the head net on and returns the net of the last output
proc stitch {chain head} {
  set net $head
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }
  return $net
}

# CHAINS BY CLOCK
set band [expr {int(10.0 * $dbu)}]
set own_chains {}
foreach clock_name [dict keys $scan_clocks] {
  set members [lmap cell [all_registers -clock [get_clocks $clock_name] -cells] { sta::sta_to_db_inst $cell }]
  set members [lmap inst $members { expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]} }]
  set count [dict get $scan_clocks $clock_name]
  set order [snake $members $band]
  set size [expr {int(ceil([llength $order] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend own_chains [fit_end [lrange $order [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] $sync_first_stages]
  }
}

# STITCHING
# A chain through a hardened block enters it at its scan input after the level's own flops
set blocks [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL" ? [$inst getName] : [continue]} }]]
set lengths {}
foreach chain $own_chains {
  set index [llength $lengths]
  set head [net_of [$block findBTerm scan_in\[$index\]] scan_in\[$index\]]
  set tail [stitch $chain $head]
  if {$index < [llength $blocks] * $block_chains} {
    set inner [$block findInst [lindex $blocks [expr {$index / $block_chains}]]]
    set inner_index [expr {$index % $block_chains}]
    set gate_input [scan_gate_input [$inner findITerm scan_in\[$inner_index\]] $head]
    $gate_input disconnect
    $gate_input connect $tail
    set tail [net_of [$inner findITerm scan_out\[$inner_index\]] "[$inner getName]_scan_out_$inner_index"]
  }
  join_chain [$block findBTerm scan_out\[$index\]] $tail
  lappend lengths [llength $chain]
}
puts "scan_stitch: [llength $lengths] chains, own flops [join $lengths { }]"
