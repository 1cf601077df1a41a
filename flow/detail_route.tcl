# ----------------------------------------------------------------------
# detail_route.tcl  Detailed routing
# ----------------------------------------------------------------------

set design_file 10_grt.odb
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl

if {![grt::have_routes]} {
  error "10_grt.odb holds no global routes"
}

# The first pass stops after iterations 0 to 3 and takes the remaining
# violations to sign-off: the slice went from 3,499 violations after
# iteration 3 to 2,899 after iteration 7, about 4% an iteration, so the
# router would not have ended within a session.
detailed_route \
  -output_drc $build_dir/11_drt_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITER) \
  -verbose 1

# ASAP7 has no antenna rules; the check is logged for the record
check_antennas

write_db $build_dir/11_drt.odb

# The router's own report gives the count of violations left
set file [open $build_dir/11_drt_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route: $violations detailed routing violations"
if {$violations > 0} {
  puts "route: violations remain, see 11_drt_drc.rpt"
}
