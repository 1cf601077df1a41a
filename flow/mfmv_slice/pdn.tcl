# ----------------------------------------------------------------------
# pdn.tcl  Slice power grid: rails, M5 and M6 straps, macro grid
# ----------------------------------------------------------------------

set design_file 3_taps.odb
source $::env(PROJECT_DIR)/flow/load.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, pins on the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Extra M5 pairs at row ends
# A row that ends at a macro's halo or at the core's edge is fed from one
# side only, so an end more than half a pitch from the last full pair gets a
# pair of its own, kept clear of the regular pairs. Slice-l18's static drop
# peaked at such an end, 5.4 um from its last pair.
set strap_pitch 5.4
set strap_start 0.300
set pair_width  [expr {0.12 + 0.072 + 0.12}]
set pair_clear  0.3
set dbu         [$block getDbUnitsPerMicron]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right  [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set regular {}
for {set center [expr {$core_left + $strap_start}]} {$center < $core_right} {set center [expr {$center + $strap_pitch}]} {
  lappend regular $center
}
set left_ends  {}
set right_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left  [expr {double([$box xMin]) / $dbu}]
  set row_right [expr {double([$box xMax]) / $dbu}]
  if {"$row_left $row_right" ni $left_ends} { lappend left_ends "$row_left $row_right" }
}
set extra {}
foreach segment $left_ends {
  lassign $segment row_left row_right
  set inside {}
  foreach center $regular {
    if {$center - 0.06 >= $row_left && $center - 0.06 + $pair_width <= $row_right} { lappend inside $center }
  }
  set first [lindex $inside 0]
  set last  [lindex $inside end]
  if {$first eq "" || $first - 0.06 + $pair_width - $row_left > $strap_pitch / 2} {
    set center [expr {$row_left + 0.06 + 0.2}]
    foreach other $regular {
      if {$other <= $center && $center - $other < $pair_width + $pair_clear} { set center [expr {$other + $pair_width + $pair_clear}] }
    }
    lappend extra [format %.3f $center]
  }
  if {$last eq "" || $row_right - ($last - 0.06) > $strap_pitch / 2} {
    set center [expr {$row_right - $pair_width + 0.06 - 0.2}]
    foreach other $regular {
      if {$other >= $center && $other - $center < $pair_width + $pair_clear} { set center [expr {$other - $pair_width - $pair_clear}] }
    }
    lappend extra [format %.3f $center]
  }
}
foreach center [lsort -unique -real $extra] {
  puts "Extra M5 pair at x $center"
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$center - $core_left}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid: M5 straps across the macros' M4 supply bars
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
