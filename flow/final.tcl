# ----------------------------------------------------------------------
# final.tcl  Fill, final database, netlist, DEF and parasitics
# ----------------------------------------------------------------------

# The routed database that the threshold swaps were chosen on
# (ECO_INPUT, flow/eco.tcl)
set design_file $::env(ECO_INPUT).odb
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl

# Threshold swaps of the repair stage
set file [open $build_dir/11_eco_swaps.txt]
foreach swap [split [string trim [read $file]] "\n"] {
  lassign $swap name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $file


filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches
write_db      $build_dir/12_final.odb
write_def     $build_dir/12_final.def
write_verilog $build_dir/12_final.v

source $::env(PROJECT_DIR)/flow/extract.tcl
extract_routed $build_dir/12_final.spef

set stage 12_final
source $::env(PROJECT_DIR)/flow/report_timing.tcl
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 >> $report_file
}
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
