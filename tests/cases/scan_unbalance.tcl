# Moves a run of 40 flops from the slice's chain 0 into its chain 1, keeping both chains whole,
# so the chain balance item must fail and the others must not.
set edit_block [ord::get_db_block]

proc edit_chain {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {1} {
    set queue [list $net]
    set seen {}
    set next ""
    while {[llength $queue] && $next eq ""} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

set chain0 [edit_chain $edit_block 0]
set chain1 [edit_chain $edit_block 1]
if {[llength $chain0] < 200 || [llength $chain1] < 20} {
  error "scan_unbalance: chains too short to edit ([llength $chain0], [llength $chain1])"
}
set run_first [lindex $chain0 100]
set run_last [lindex $chain0 139]
set after_run [lindex $chain0 140]
set after_insert [lindex $chain1 11]

set run_in [[$run_first findITerm SI] getNet]
set run_out [[$run_last findITerm QN] getNet]
set insert_net [[$after_insert findITerm SI] getNet]

# Chain 0 closes over the run, and the run goes in front of flop 11 of chain 1
[$after_run findITerm SI] disconnect
[$after_run findITerm SI] connect $run_in
[$run_first findITerm SI] disconnect
[$run_first findITerm SI] connect $insert_net
[$after_insert findITerm SI] disconnect
[$after_insert findITerm SI] connect $run_out
puts "scan_unbalance: moved flops 100 to 139 of chain 0 in front of flop 11 of chain 1"
