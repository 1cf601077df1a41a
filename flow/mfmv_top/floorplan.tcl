# ----------------------------------------------------------------------
# floorplan.tcl  Top outline, slice row, south strip and pins
# ----------------------------------------------------------------------

set design_file 1_synth.v
source $::env(PROJECT_DIR)/flow/load.tcl

# ----------------------------------------------------------------------
# Hardened slices and write-back buffers by query
# ----------------------------------------------------------------------

set slices  {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mfmv_slice"} {
    lappend slices [$inst getName]
  }
  if {$master eq "fakeram_256x64" && [regexp -nocase {write_back|buffer} [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set slices  [lsort -dictionary $slices]
set buffers [lsort -dictionary $buffers]
if {[llength $slices] != 4 || [llength $buffers] != 2} {
  error "found slices ($slices) and write-back buffers ($buffers), expected 4 and 2"
}

set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Slices go on a 0.432 x 2.16 um grid, where the tracks of M3 to M5 and
# the rows of both levels repeat, so their pins stay on the top's tracks
set grid_x  0.432
set grid_y  2.16
set margin  $::env(CORE_MARGIN)
set channel $::env(SLICE_CHANNEL)
set strip   $::env(SOUTH_STRIP)

set core_lx $margin
set core_ly $margin
set slice_y [expr {floor(($core_ly + $strip) / $grid_y) * $grid_y}]
set slice_x {}
set x [expr {$core_lx + $channel - $grid_x}]
foreach name $slices {
  set x [expr {floor($x / $grid_x) * $grid_x}]
  lappend slice_x $x
  set x [expr {$x + $slice_width + $channel}]
}
set core_ux [expr {$core_lx + ceil(($x - $core_lx - 0.5) / 0.054) * 0.054}]
set core_uy [expr {$core_ly + ceil(($slice_y + $slice_height + $channel - 0.5 - $core_ly) / 0.27) * 0.27}]
set die_lx  0.0
set die_ly  0.0
set die_ux  [expr {$core_ux + $margin}]
set die_uy  [expr {$core_uy + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list $die_lx $die_ly $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS)

puts [format "floorplan: slice %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $die_ux $die_uy]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

foreach name $slices x $slice_x {
  place_at $name $x $slice_y R0
}

# Write-back buffers on the south edge below the channels between slices
# 0 and 1 and between slices 2 and 3, buffer 0 facing west and buffer 1
# east, their pins on the M4 tracks. Back to back at the middle of the
# strip (run top-l4) they left the crossbar 14 um above them, and global
# routing began with 99,887 overflows, most of them there.
set buffer_width [ord::dbu_to_microns [[[$block findInst [lindex $buffers 0]] getMaster] getWidth]]
set buffer_y [expr {ceil($core_ly / 0.048) * 0.048}]
set west_gap [expr {([lindex $slice_x 0] + $slice_width + [lindex $slice_x 1]) / 2}]
set east_gap [expr {([lindex $slice_x 2] + $slice_width + [lindex $slice_x 3]) / 2}]
place_at [lindex $buffers 0] [expr {floor(($west_gap - $buffer_width / 2) / $grid_x) * $grid_x}] $buffer_y R0
place_at [lindex $buffers 1] [expr {floor(($east_gap - $buffer_width / 2) / $grid_x) * $grid_x}] $buffer_y MY

puts [format "floorplan: slices at y %.3f, x %s; channels %.3f um and less" $slice_y $slice_x $channel]

# ----------------------------------------------------------------------
# Keep-outs above the south strip
# ----------------------------------------------------------------------

# Logic stays in the south strip. In run top-l3 the placer put 21,000
# cells, most of the crossbar, into the channels and the band along the
# north edge, where the top crosses a slice only on M7; global routing
# then ended with 176,111 overflows over the slices. The blockages are
# hard for the placer only, so port and repair buffers can still stand
# beside the pipe pins.
set slice_top [expr {$slice_y + $slice_height}]
set gaps [list $core_lx]
foreach x $slice_x {
  lappend gaps $x [expr {$x + $slice_width}]
}
lappend gaps $core_ux

# The channels between slices stay open from the slices' south edge to
# EDGE_WINDOW above it, beside the slices' east and west pins (slice y
# 4.5 to 29.6 um), so that the exchange registers of each boundary,
# whose nets run from one slice's pins to its neighbour's, stand there.
# Placed in the strip (run top-l7), their 176 nets a channel ran down
# the channel and back, and all 404 overflows left after the global
# route's iterations lay there. An exclusive fence for them stopped the
# global placer (GPL-0304: it gave the fences a negative utilization).
set window [expr {$::env(EDGE_WINDOW)}]
foreach {gap_lx gap_ux} $gaps {
  set block_ly $slice_y
  if {$gap_lx != $core_lx && $gap_ux != $core_ux} {
    set block_ly [expr {$slice_y + $window}]
  }
  odb::dbBlockage_create $block [ord::microns_to_dbu $gap_lx] [ord::microns_to_dbu $block_ly] \
    [ord::microns_to_dbu $gap_ux] [ord::microns_to_dbu $slice_top]
}
odb::dbBlockage_create $block [ord::microns_to_dbu $core_lx] [ord::microns_to_dbu $slice_top] \
  [ord::microns_to_dbu $core_ux] [ord::microns_to_dbu $core_uy]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/pins.tcl

write_db $build_dir/2_floorplan.odb
