# ----------------------------------------------------------------------
# load_corners.tcl  Slow and fast corners for the stages from the tree on
# ----------------------------------------------------------------------

# Sourced with design_file set; sets build_dir and block. Setup is
# repaired at the slow corner and hold at both, as sign-off judges them.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(SLOW_MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

set build_dir $::env(BUILD_DIR)
read_db $build_dir/$design_file
set block [ord::get_db_block]

# Port budgets count from the mean clock arrival, so a stage reads the
# SDC again once the tree is built, with clock_tree_built set. The scan
# enable is left free in the flow, so that hold repair also covers the
# shift paths into SI; the modes' SDCs hold it for sign-off. Its own
# setup is judged in shift mode at 200 MHz, so the flow does not repair
# it against the functional period.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $messages]
  if {[llength $unmatched]} {
    error "[llength $unmatched] SDC names match nothing: [lindex $unmatched 0]"
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_constraints

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(RC_M8)]} {
  set_layer_rc -layer M8 -resistance $::env(RC_M8)
  set_layer_rc -layer M9 -resistance $::env(RC_M9)
}

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
