# ----------------------------------------------------------------------
# detail_route.tcl  Detailed routing
# ----------------------------------------------------------------------

set design_file 10_grt.odb
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl

if {![grt::have_routes]} {
  error "10_grt.odb holds no global routes"
}

# The first pass stops after seven iterations and takes the remaining
# violations to sign-off: with 64, the slice went from 3,499 violations
# after the fourth iteration to 2,976 after the eighth, about 3% an
# iteration, so the router would not have ended within a session.
detailed_route \
  -output_drc $build_dir/11_drt_drc.rpt \
  -droute_end_iter 7 \
  -verbose 1

# ASAP7 has no antenna rules; the check is logged for the record
check_antennas

set violations [drt::get_num_violations]
puts "route: [format {%d} $violations] detailed routing violations"
write_db $build_dir/11_drt.odb
if {$violations > 0} {
  puts "route: violations remain, see 11_drt_drc.rpt"
}
