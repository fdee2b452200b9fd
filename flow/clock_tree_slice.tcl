set from_stage place
set corners {SS FF}
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM CLOCK PINS
# The SRAMs come off the clock net while the tree is built and are hung on its register
# leaves afterwards. Left on, they get a macro branch of their own that clocks them well
# ahead of the flops around them, and hold repair then pads every SRAM input.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_pins $pin [[lindex [[$pin getNet] getBTerms] 0] getName]
    $pin disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none

source flow/sram_clocks.tcl
source flow/post_cts.tcl
