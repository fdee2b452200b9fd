set from_stage eco
set corners {SS FF}
set ::clock_tree_built 1
source flow/open.tcl

# CHECKS
# The kit's LEF has no antenna rules, so this stays at zero unless the technology changes
set antennas [check_antennas -report_file $build/antenna.rpt]
if {$antennas > 0} {
  error "final: $antennas antenna violations, see $build/antenna.rpt"
}
check_placement -verbose
global_connect

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach scene $corners {
  read_spef -corner $scene $build/final.spef
}
set report $build/final_timing.txt
report_clock_skew > $report
foreach side {max min} {
  report_worst_slack -$side -digits 1 >> $report
  report_tns -$side -digits 1 >> $report
  foreach scene $corners {
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end >> $report
  }
}
report_design_area >> $report
