# ----------------------------------------------------------------------
# taps.tcl  Tap and end cells, rows cut around the macros
# ----------------------------------------------------------------------

set design_file 2_floorplan.odb
source $::env(PROJECT_DIR)/flow/load.tcl

# The halo cut here is the macros' keep-out for every later stage
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
  }
}
puts "taps: $taps tap and end cells in [llength [$block getRows]] rows"

write_db $build_dir/3_taps.odb
