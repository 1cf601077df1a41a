# ----------------------------------------------------------------------
# pins.tcl  Slice pin sides and exchange pin heights
# ----------------------------------------------------------------------

# Sourced by the floorplan and global placement stages

# Exchange ports
# West and east pins sit at the same heights, each west input opposite
# the matching east output, so that neighbouring slices face each other.
# They stand in the strip below the macros, one on every sixth M4 track
# from 4 um above the core's south edge, away from the south pins: at
# every second track from 1 um, detailed routing left about 8,000
# violations in the south-west corner where both sets met.
set m4_offset      0.012
set m4_pitch       0.048
set exchange_pitch 0.288
set exchange_base  [expr {$core_ly + 4.0}]

set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match west_* $name]} {
    lappend west_pins $name
  }
  if {[string match east_* $name]} {
    lappend east_pins $name
  }
}

set index 0
foreach name [lsort -dictionary $west_pins] {
  set partner [string map {west_in_ east_out_ west_out_ east_in_} $name]
  if {$partner ni $east_pins} {
    error "exchange pin $name has no partner $partner"
  }
  set y [expr {$exchange_base + $index * $exchange_pitch}]
  set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
  place_pin -pin_name $name    -layer M4 -location [list $die_lx $y] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name $partner -layer M4 -location [list $die_ux $y] -pin_size {0.192 0.024} -force_to_die_boundary
  incr index
}

if {[llength $west_pins] != [llength $east_pins]} {
  error "[llength $west_pins] west and [llength $east_pins] east exchange pins"
}

# Top-facing ports on the south edge, the clock in the middle
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $west_pins || $name in $east_pins || $name eq "clk"} continue
  lappend south_pins $name
}

# They keep 8 um from the corners, where the exchange pins come in. The
# pin placer packs them into clusters at both ends of the range (3,400 of
# the 3,500 violations left by detailed routing in run slice-l4 lay
# under them). They are then spread in the order of the logic that they
# serve, at least south_step apart, M3 and M5 in turn, each as near
# to its logic as the spacing allows: spread evenly instead, an input
# ended 60 um from its clock gate and missed setup by 36 ps.
set middle   [expr {($die_lx + $die_ux) / 2}]
set south_lx [expr {$die_lx + 8}]
set south_ux [expr {$die_ux - 8}]

# Escape band above the south pins
# Global placement may fill the lowest ten rows to 30% only, and the
# band is made soft before legalisation. The port and hold buffers
# then land there without packing the rows: at 100% fill beside pins
# 0.115 um apart, detailed routing left 2,306 violations at x = 10 to
# 30 um in the bottom 10 um, 86% of them on a port net or the net
# after its first buffer.
set band_uy [expr {$core_ly + 10 * 0.270}]
if {![llength [$block getBlockages]]} {
  create_blockage -region [list $south_lx $core_ly $south_ux $band_uy] -max_density 30
}

set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" $south_lx $south_ux]

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 4 -min_distance_in_tracks

# Target of each pin: the mean x of its placed cells, else where the
# pin placer put it (at the floorplan nothing is placed yet)
proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set targets {}
foreach name $south_pins {
  set bterm [$block findBTerm $name]
  set sum   0
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    incr sum [lindex [$inst getLocation] 0]
    incr count
  }
  set target [expr {$count ? $sum / $count : [pin_center $bterm]}]
  lappend targets [list $target [pin_center $bterm] $name]
}
set targets [lsort -integer -index 1 $targets]
set targets [lsort -integer -index 0 $targets]

# Nearest positions in that order with the minimum step between
# neighbours: pool adjacent violators on the targets less i steps,
# then clip to the range. The 743 pins at 0.135 um span 100 of the
# 104 um, 7.4 pins per um against 8.7 at 0.115 um.
set south_step 0.135
set step   [ord::microns_to_dbu $south_step]
set lx     [ord::microns_to_dbu $south_lx]
set ux     [expr {[ord::microns_to_dbu $south_ux] - ([llength $targets] - 1) * $step}]
if {$ux < $lx} {
  error "[llength $targets] south pins at $south_step um do not fit between $south_lx and $south_ux um"
}
set pools {}
set index 0
foreach entry $targets {
  lappend pools [list [expr {double([lindex $entry 0] - $index * $step)}] 1]
  while {[llength $pools] > 1} {
    lassign [lindex $pools end-1] mean_a count_a
    lassign [lindex $pools end]   mean_b count_b
    if {$mean_a <= $mean_b} break
    set merged [list [expr {($mean_a * $count_a + $mean_b * $count_b) / ($count_a + $count_b)}] [expr {$count_a + $count_b}]]
    set pools [lreplace $pools end-1 end $merged]
  }
  incr index
}
set positions {}
set index 0
foreach pool $pools {
  lassign $pool mean count
  set mean [expr {min(max($mean, $lx), $ux)}]
  for {set member 0} {$member < $count} {incr member} {
    lappend positions [expr {$mean + $index * $step}]
    incr index
  }
}

# Onto free tracks, clear of the clock pin
set clock_x    [pin_center [$block findBTerm clk]]
set clock_keep [ord::microns_to_dbu 0.5]
foreach layer_name {M3 M5} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set tracks($layer_name) [[$block findTrackGrid $layer] getGridX]
}
foreach entry $targets {
  set box [lindex [[lindex [[$block findBTerm [lindex $entry 2]] getBPins] 0] getBoxes] 0]
  set pin_size([[$box getTechLayer] getName]) [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}
set index 0
foreach entry $targets position $positions {
  set name       [lindex $entry 2]
  set layer_name [expr {$index % 2 ? "M5" : "M3"}]
  set best       ""
  foreach track $tracks($layer_name) {
    if {abs($track - $clock_x) < $clock_keep} continue
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  set tracks($layer_name) [lsearch -all -inline -not -exact $tracks($layer_name) $best]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [ord::dbu_to_microns $best] $die_ly] \
    -pin_size $pin_size($layer_name) -force_to_die_boundary
  incr index
}
