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

# They keep 8 um from the corners, where the exchange pins come in.
# The pin placer orders them by the placed logic but packs them into
# clusters at both ends of the range (3,400 of the 3,500 violations left
# by detailed routing in run slice-l4 lay under them), so they are then
# spread evenly in the placer's order, M3 and M5 in turn.
set middle   [expr {($die_lx + $die_ux) / 2}]
set south_lx [expr {$die_lx + 8}]
set south_ux [expr {$die_ux - 8}]
set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" $south_lx $south_ux]

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 4 -min_distance_in_tracks

# Spread
set placed {}
foreach name $south_pins {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
}
set placed [lsort -integer -index 0 $placed]

set clock_box  [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x    [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_keep [ord::microns_to_dbu 1.0]
set lx         [ord::microns_to_dbu $south_lx]
set step       [expr {double([ord::microns_to_dbu $south_ux] - $lx) / [llength $placed]}]
set index      0
foreach layer_name {M3 M5} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set tracks($layer_name) [[$block findTrackGrid $layer] getGridX]
}
foreach entry $placed {
  set box [lindex [[lindex [[$block findBTerm [lindex $entry 1]] getBPins] 0] getBoxes] 0]
  set pin_size([[$box getTechLayer] getName]) [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}
foreach entry $placed {
  set name       [lindex $entry 1]
  set layer_name [expr {$index % 2 ? "M5" : "M3"}]
  set target     [expr {$lx + ($index + 0.5) * $step}]
  set best       ""
  foreach track $tracks($layer_name) {
    if {abs($track - $clock_x) < $clock_keep} continue
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  set tracks($layer_name) [lsearch -all -inline -not -exact $tracks($layer_name) $best]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [ord::dbu_to_microns $best] $die_ly] \
    -pin_size $pin_size($layer_name) -force_to_die_boundary
  incr index
}
