# ----------------------------------------------------------------------
# detail_route.tcl  Detailed routing
# ----------------------------------------------------------------------

set design_file 10_grt.odb
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl

if {![grt::have_routes]} {
  error "10_grt.odb holds no global routes"
}

detailed_route \
  -output_drc $build_dir/11_drt_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ASAP7 has no antenna rules; the check is logged for the record
check_antennas

set violations [drt::get_num_violations]
puts "route: [format {%d} $violations] detailed routing violations"
write_db $build_dir/11_drt.odb
if {$violations > 0} {
  puts "route: violations remain, see 11_drt_drc.rpt"
}
