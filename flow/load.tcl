# ----------------------------------------------------------------------
# load.tcl  Libraries, design and timing setup for a stage
# ----------------------------------------------------------------------

# Sourced by every stage with the file to open; sets build_dir and block

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set build_dir $::env(BUILD_DIR)

if {[file extension $design_file] eq ".odb"} {
  read_db $build_dir/$design_file
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $build_dir/$design_file
  link_design $::env(DESIGN_NAME)
}

set block [ord::get_db_block]

# Timing at the slow corner with the committed functional SDC; a name
# in it that matches nothing stops the stage
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $sdc_messages]
if {[llength $unmatched]} {
  error "[llength $unmatched] SDC names match nothing: [lindex $unmatched 0]"
}

# Clock gates stand near the root of their branch, so the tree clocks
# them about 160 ps before the registers (185 ps against a mean of
# 349 ps at the slow corner in run slice-l6). Until the tree is built
# they get that as latency, so that placement and its repair see their
# enables' real slack; the gated registers keep none.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_clock_latency -150 [get_pins -of_objects $clock_gates -filter "name == CLK"]
  set_clock_latency 0    [get_pins -of_objects $clock_gates -filter "name == GCLK"]
}

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the mesh layers no resistance
if {[info exists ::env(RC_M8)]} {
  set_layer_rc -layer M8 -resistance $::env(RC_M8)
  set_layer_rc -layer M9 -resistance $::env(RC_M9)
}

set_dont_use $::env(PLACE_DONT_USE)
