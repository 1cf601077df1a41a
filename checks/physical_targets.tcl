# ----------------------------------------------------------------------
# physical_targets.tcl  Utilization, channels, SLVT and hold buffer share
# ----------------------------------------------------------------------

# Usage: CHECK_ODB=FILE.odb [CHECK_LEVEL=mfmv_slice|mfmv_top] openroad -no_init -exit checks/physical_targets.tcl

# Targets from the specification
set utilization_min   56.0
set channel_max       10.0
set slvt_max          28.0
set hold_area_max     10.0
set slice_instances   {u_slice0 u_slice1 u_slice2 u_slice3}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc grouped {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,} count
  return $count
}

proc cannot_run {message} {
  puts "physical_targets: FAIL cannot run: $message"
  exit 1
}

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)]} {
  cannot_run "CHECK_ODB names no database"
}
set database $::env(CHECK_ODB)
if {![file readable $database]} {
  cannot_run "missing $database"
}
if {[catch {read_db $database} message]} {
  cannot_run "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$database holds no block"
}
set level [$block getName]
if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne $level} {
  cannot_run "$database holds $level, not $::env(CHECK_LEVEL)"
}
if {$level ni {mfmv_slice mfmv_top}} {
  cannot_run "$database holds $level, which is neither level of the unit"
}
set name "$level [file tail $database]"

# ----------------------------------------------------------------------
# Areas and cell counts
# ----------------------------------------------------------------------

# Standard cells count with taps, ties and end caps; fill and decap
# (CORE SPACER) are left out, since they fill whatever is free.
set core       [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set logic_area 0.0
set logic      0
set slvt       0
set hold       0
set hold_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {$type ne "CORE"} continue

  # Logic cells
  incr logic
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  # The resizer names each buffer of its hold repair hold<N>; a module
  # prefix is allowed in case the database keeps one.
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$logic == 0 || $core_area <= $macro_area} {
  cannot_run "$name has no logic cells or no free core"
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

set utilization   [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set overall       [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density       [expr {100.0 * $cell_area / $row_area}]
set slvt_share    [expr {100.0 * $slvt / $logic}]
set hold_share    [expr {100.0 * $hold_area / $logic_area}]

puts [format "physical_targets: %s: core %.0f um2, macros %.0f um2, standard cells %.1f um2 (logic %.1f um2), rows %.0f um2" \
  $name $core_area $macro_area $cell_area $logic_area $row_area]
puts [format "physical_targets: %s: utilization %.1f%% of the core less macros, %.1f%% with the macros over the core, density %.1f%% of the rows" \
  $name $utilization $overall $density]
puts [format "physical_targets: %s: SLVT %s of %s logic cells (%.1f%%), hold buffers %s with %.1f um2 (%.2f%% of cell area)" \
  $name [grouped $slvt] [grouped $logic] $slvt_share [grouped $hold] $hold_area $hold_share]

set misses  {}
set figures {}

# ----------------------------------------------------------------------
# Utilization (slice)
# ----------------------------------------------------------------------

if {$level eq "mfmv_slice"} {
  lappend figures [format "utilization %.1f%% (at least %.0f%%)" $utilization $utilization_min]
  if {$utilization < $utilization_min} {
    lappend misses utilization
  }
}

# ----------------------------------------------------------------------
# Channels between the slices and at the core edges (top)
# ----------------------------------------------------------------------

if {$level eq "mfmv_top"} {
  set boxes {}
  foreach instance $slice_instances {
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mfmv_slice"} {
      cannot_run "$name has no mfmv_slice instance $instance"
    }
    set box [$inst getBBox]
    lappend boxes [list $instance [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set by_x [lsort -real -index 1 $boxes]
  if {[lmap box $by_x {lindex $box 0}] ne $slice_instances} {
    lappend misses "slice order"
    puts "physical_targets: $name: slices from west to east: [lmap box $by_x {lindex $box 0}]"
  }

  set core_lx [um [$core xMin]]
  set core_ux [um [$core xMax]]
  set core_uy [um [$core yMax]]
  set channels [list "west edge to [lindex $by_x 0 0]" [expr {[lindex $by_x 0 1] - $core_lx}]]
  for {set i 1} {$i < [llength $by_x]} {incr i} {
    lappend channels "[lindex $by_x $i-1 0] to [lindex $by_x $i 0]" [expr {[lindex $by_x $i 1] - [lindex $by_x $i-1 3]}]
  }
  lappend channels "[lindex $by_x end 0] to east edge" [expr {$core_ux - [lindex $by_x end 3]}]
  foreach box $by_x {
    lappend channels "[lindex $box 0] to north edge" [expr {$core_uy - [lindex $box 4]}]
  }

  set widths {}
  foreach {where width} $channels {
    puts [format "physical_targets: %s: channel %s %.3f um" $name $where $width]
    lappend widths $width
    if {$width > $channel_max + 1e-6 || $width < 0} {
      lappend misses "channel $where"
    }
  }
  lappend figures [format "channels %.2f to %.2f um (at most %.0f um)" \
    [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $channel_max]
  lappend figures [format "utilization %.1f%% (not a target here)" $utilization]
}

# ----------------------------------------------------------------------
# SLVT and hold buffer share (both levels)
# ----------------------------------------------------------------------

lappend figures [format "SLVT %.1f%% of %s cells (at most %.0f%%)" $slvt_share [grouped $logic] $slvt_max]
if {$slvt_share > $slvt_max} {
  lappend misses SLVT
}
lappend figures [format "hold buffers %.2f%% of cell area, %s cells (under %.0f%%)" $hold_share [grouped $hold] $hold_area_max]
if {$hold_share >= $hold_area_max} {
  lappend misses "hold buffers"
}

if {[llength $misses]} {
  puts "physical_targets: FAIL $name: [join $figures {, }]; misses [join $misses {, }]"
  exit 1
}
puts "physical_targets: PASS $name: [join $figures {, }]"
exit 0
