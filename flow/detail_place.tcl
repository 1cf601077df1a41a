# ----------------------------------------------------------------------
# detail_place.tcl  Legal placement and setup repair
# ----------------------------------------------------------------------

set design_file 6_gpl.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Placement blockages steer global placement only. Made soft, they let
# the legaliser and later repairs put port buffers beside their pins.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

if {[info exists ::env(PLACE_PAD)]} {
  set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
}
detailed_placement
optimize_mirroring

# Setup repair at the slow corner, then legal again
estimate_parasitics -placement
repair_timing -setup -skip_crit_vt_swap
source $::env(PROJECT_DIR)/flow/vt_recover.tcl
detailed_placement
check_placement -verbose
global_connect

set stage 7_dpl
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/report_timing.tcl
write_db $build_dir/7_dpl.odb
