# ----------------------------------------------------------------------
# eco_route.tcl  Slew and setup repair with an incremental reroute
# ----------------------------------------------------------------------

set design_file 11_drt.odb
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl

proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc timing_summary {label} {
  puts [format "eco_route: %s, %d slew misses, WNS %.1f ps, TNS %.1f ps, %d failing endpoints, hold WNS %.1f ps at fast" \
    $label [llength [slew_violators]] [worst_slack -max] [total_negative_slack -max] \
    [sta::endpoint_violation_count max] [worst_slack -min -scene fast]]
}

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco_route: %-22s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Extraction rewrites every wire in wire order and drops the router's
# patches, and the router would then have to rebuild them on nets it
# may not touch. The routed database is therefore extracted in a run of
# its own, and this run only reads the SPEF.
if {![file exists $build_dir/11_drt.spef]} {
  set file [open $build_dir/11_drt_extract.tcl w]
  puts $file "set design_file 11_drt.odb"
  puts $file "set clock_tree_built 1"
  puts $file "source \$::env(PROJECT_DIR)/flow/load_corners.tcl"
  puts $file "source \$::env(PROJECT_DIR)/flow/extract.tcl"
  puts $file "extract_routed \$build_dir/11_drt.spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $build_dir/11_drt_extract.tcl >@ stdout 2>@ stderr
  step_done extraction
}

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/11_drt.spef
}
read_constraints
timing_summary "before repair"
step_done "parasitics"

# ----------------------------------------------------------------------
# Netlist and placement before the repair
# ----------------------------------------------------------------------

# Any change of master counts, threshold swaps too: a kept pin beside
# changed cells can lose its access point (DRT-1231)
proc footprint {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [footprint $inst]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
}
step_done "snapshot"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The incremental global route starts before the edits, so that it sees
# every cell and net they change
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)
global_route -start_incremental
step_done "global route start"

# The resizer sees the routed nets through the SPEF and new nets without
# parasitics (EST-0027), so its slews hold only until the extraction
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
step_done "repair_design"

# Hold buffers are kept: removing one to gain setup would undo hold
repair_timing -setup -skip_buffer_removal
step_done "repair_timing"

# ----------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "detailed_placement"

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

# A net is routed again when it is new, when its pins changed, or when
# one of its cells moved or changed layout; the others keep their wires
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [footprint $inst]} {
    dict set moved $name 1
  }
}

set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  set name [$net getName]
  set dirty [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$dirty} break
    set dirty [dict exists $moved [[$iterm getInst] getName]]
  }
  if {$dirty} {
    dict set reroute $name $net
  }
}
puts "eco_route: [dict size $moved] cells new or moved, [dict size $reroute] nets to route again"

foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/11_eco_route_congestion.rpt
write_guides $build_dir/11_eco_route.guide
step_done "global route end"

# The router lays every stored guide on its tracks, whether or not the
# net is routed (881,792 violations at half of the first iteration with
# all guides kept). Kept nets lose their guides and stay as they are.
proc keep_guides_of {nets} {
  foreach net [$::block getNets] {
    if {![dict exists $nets [$net getName]]} {
      $net clearGuides
    }
  }
}
keep_guides_of $reroute

# ----------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------

# A kept pin whose new access point misses its wire stops the router
# with DRT-1231, on nets that were not touched. Those nets are routed
# again from their global route and the router runs once more.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build_dir/11_eco_route_drc.rpt \
      -droute_end_iter 3 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  step_done "detailed_route $attempt"
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$message ne "DRT-1231" || $attempt == 3} {
    error "detailed_route failed: $message"
  }
  read_guides $build_dir/11_eco_route.guide
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "eco_route: [$net getName] routed again, $pin has no access point"
    dict set reroute [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  keep_guides_of $reroute
}

write_db $build_dir/11_eco_route.odb

set file [open $build_dir/11_eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco_route: $violations detailed routing violations"

# ----------------------------------------------------------------------
# Timing on the new route
# ----------------------------------------------------------------------

# Written after the database, since extraction drops the router's patches
extract_routed $build_dir/11_eco_route.spef
timing_summary "after reroute"
step_done "extraction"

set stage 11_eco_route
source $::env(PROJECT_DIR)/flow/report_timing.tcl
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 >> $report_file
}
