# ----------------------------------------------------------------------
# global_route.tcl  Global routing and repair on routed parasitics
# ----------------------------------------------------------------------

set design_file 9_cts.odb
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl

set_wire_rc -clock -layer M5

# Routing resources
# M2 and M3 carry the cells' pin access and the SRAMs' pin escapes, so
# they keep more spare tracks than the upper layers.
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)

# The port wires turn from the pin layers into the cell rows within a
# few um of the edge, where the slice's first route overflowed beside
# its south pins. That strip along each edge keeps a third of the spare
# tracks on M2 to M4.
set die  [$block getDieArea]
set dbu  [$block getDbUnitsPerMicron]
set edge [expr {8 * $dbu}]
set strips [list \
  [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge}]] \
  [list [$die xMin] [expr {[$die yMax] - $edge}] [$die xMax] [$die yMax]] \
  [list [$die xMin] [$die yMin] [expr {[$die xMin] + $edge}] [$die yMax]] \
  [list [expr {[$die xMax] - $edge}] [$die yMin] [$die xMax] [$die yMax]]]
foreach strip $strips {
  set box [lmap value $strip {expr {double($value) / $dbu}}]
  set_global_routing_region_adjustment $box -layer M2 -adjustment [expr {$::env(ADJUST_M2) / 3.0}]
  set_global_routing_region_adjustment $box -layer M3 -adjustment [expr {$::env(ADJUST_M3) / 3.0}]
  set_global_routing_region_adjustment $box -layer M4 -adjustment [expr {$::env(ADJUST_UPPER) / 3.0}]
}

# A route with overflow is kept for inspection, and the stage stops
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file $build_dir/10_congestion.rpt -allow_congestion -verbose
set route_messages [utl::teeStringEnd]
if {[regexp {GRT-0115} $route_messages]} {
  write_db $build_dir/10_grt_overflow.odb
  error "global routing left overflow, see 10_congestion.rpt and 10_grt_overflow.odb"
}

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/10_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_crit_vt_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/10_congestion_timing.rpt

check_placement -verbose
global_connect

set stage 10_grt
estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/report_timing.tcl
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 >> $report_file
}
report_clock_skew -setup -digits 1 >> $report_file
write_db $build_dir/10_grt.odb
