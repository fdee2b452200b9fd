set from_stage floorplan
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold (DFFLQN the SDFL). Both
# have only QN, so data and clock keep their nets, the enable joins scan_en and SI waits for stitching.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF?QN* $name]} continue
  set scan_master [$db findMaster [string map {DFFHQN SDFH DFFLQN SDFL} $name]]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# LEFTOVER FLOPS
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan_swap: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan_swap: $swapped flops swapped"

write_db $build/scan.odb
write_def $build/scan.def
