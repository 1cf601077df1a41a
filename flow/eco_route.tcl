# ----------------------------------------------------------------------
# eco_route.tcl  Repair on the routed database with an incremental reroute
# ----------------------------------------------------------------------

# ECO_ROUTE_NAME names the database that the stage writes, and
# ECO_ROUTE_REPAIRS the repairs that it makes, in this order:
#   ports   a buffer beside each port whose net breaks the slew limit
#   design  the resizer's electrical repair
#   setup   the resizer's setup repair, hold buffers kept
#   hold    the resizer's hold repair (HOLD_MARGIN)
# New and changed cells are legalised, the nets whose pins changed or
# moved are routed again, and the others keep their wires. With
# ECO_ROUTE_FULL = 1 every signal net is routed again instead, from its
# global route (the kept nets' guides and the changed nets' new ones).
# With no repair named, the routed database is written unchanged.

set design_file 11_drt.odb
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl

set eco_name $::env(ECO_ROUTE_NAME)
set repairs  $::env(ECO_ROUTE_REPAIRS)
foreach repair $repairs {
  if {$repair ni {ports design setup hold}} {
    error "eco_route: unknown repair '$repair'"
  }
}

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

# With no repair named, the routed database passes unchanged
if {![llength $repairs]} {
  write_db $build_dir/$eco_name.odb
  puts "eco_route: no repair named, $eco_name.odb is the routed database"
  exit 0
}

# Extraction rewrites every wire in wire order and drops the router's
# patches, and the router would then have to rebuild them on nets it
# may not touch. The routed database is therefore extracted in a run of
# its own, and this run only reads the SPEF.
set file [open $build_dir/${eco_name}_extract.tcl w]
puts $file "set design_file 11_drt.odb"
puts $file "set clock_tree_built 1"
puts $file "source \$::env(PROJECT_DIR)/flow/load_corners.tcl"
puts $file "source \$::env(PROJECT_DIR)/flow/extract.tcl"
puts $file "extract_routed \$build_dir/${eco_name}_input.spef"
close $file
exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $build_dir/${eco_name}_extract.tcl >@ stdout 2>@ stderr
step_done extraction

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${eco_name}_input.spef
}
read_constraints
timing_summary "before repair"
step_done "parasitics"

# ----------------------------------------------------------------------
# Netlist and placement before the repair
# ----------------------------------------------------------------------

# A threshold swap keeps the cell's layout: the kit's flavours of a
# cell differ only in their threshold implant, so a swapped cell stays
# in place through the legalisation. (Its nets are still routed again,
# since the incremental global route takes their wires off; see below.)
# In top-l23's repair, 829 of the 1,155 changed cells were swaps. A
# kept pin that loses its access point (DRT-1231) has its net routed
# again below.
proc layout_master {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}
}
proc footprint {inst} {
  list [layout_master $inst] [$inst getLocation] [$inst getOrient]
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [layout_master $inst] [footprint $inst]]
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

# A port whose only cell is a held buffer (the pipe ports' buffers in
# the north band, flow/pipe_wires.tcl) keeps its net as it is: top-l22's
# hold repair stopped on 'insert_buffer failed on drvr_pin
# pipe2_mw_data[73]' (RSZ-3009), and the repair then takes the path's
# later nets
set held_port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] getInst] ne "NULL" && [[[lindex $iterms 0] getInst] isDoNotTouch]} {
    $net setDoNotTouch 1
    incr held_port_nets
  }
}
puts "eco_route: $held_port_nets port nets held with their buffers"

# The incremental global route starts before the edits, so that it sees
# every cell and net they change
source $::env(PROJECT_DIR)/flow/route_layers.tcl
# The global router's extra layer without tracks (GRT_EMPTY_LAYER) stays
# out of the repair: with it, the incremental route of top-l23 put 347
# nets on M8, above the level's top routing layer, and the router
# followed those guides. The changed nets lie in the strip and the
# channels and need no M7 over the slices.
if {[info exists ::env(GRT_EMPTY_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
# On a database with detailed routes, the incremental start sets the
# global router up afresh and holds no route for any net. The resizer
# builds the tree of a net that it would buffer from that net's global
# route, so every such move failed (RSZ-0075, 221 times in top-l27's
# setup repair), and one on a net with a part route stopped the repair
# (RSZ-0074 on u_read_crossbar/_02935_: "found route to 1 pins, expected
# 4"). Reading the stored guides back as the routes mends both: on the
# same database the setup repair then ran without either message and
# ended at +0.02 ps by its estimate, with 12 buffers; with that net held
# instead, it had ended at -30.1 ps, no move buffering.
if {![grt::have_routes]} {
  error "eco_route: the routed database holds no global routes"
}
step_done "global route start"

# A port whose net breaks the slew limit gets a buffer beside it, which
# takes the long wire off the port: slice-l15 signed off with scan_out[15]
# at 121.9 ps, 105 um from the buffer beside its chain's last flop, and
# the clk port's net at 105.5 ps, its tree's root 52 um from the pin
proc port_nets_over_slew {} {
  set nets [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    set db_net "NULL"
    if {$pin ne ""} {
      set db_net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    } elseif {[$::block findBTerm $name] ne "NULL"} {
      set db_net [[$::block findBTerm $name] getNet]
    }
    if {$db_net eq "NULL" || ![llength [$db_net getBTerms]]} {
      puts "eco_route: $name is not on a port's net, left to the other repairs"
      continue
    }
    dict set nets [$db_net getName] $db_net
  }
  return [dict values $nets]
}

proc buffer_slow_ports {nets} {
  set core [$::block getCoreArea]
  foreach net $nets {
    set name [$net getName]
    set port [lindex [$net getBTerms] 0]
    set port_name [$port getName]
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_patch_
    # An input port's net moves to the port's side of the new buffer
    puts "eco_route: a $::env(ECO_PORT_BUFFER) beside port $port_name"
  }
}

foreach repair $repairs {
  switch $repair {
    ports {
      buffer_slow_ports [port_nets_over_slew]
    }
    design {
      # The resizer sees the routed nets through the SPEF and new nets
      # without parasitics (EST-0027), so its slews hold only until the
      # extraction
      repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
    }
    setup {
      # Hold buffers are kept: removing one to gain setup would undo hold.
      # ECO_SETUP_ARGS adds the level's own options (none by default).
      set setup_args {}
      if {[info exists ::env(ECO_SETUP_ARGS)]} {
        set setup_args $::env(ECO_SETUP_ARGS)
      }
      repair_timing -setup -skip_buffer_removal {*}$setup_args
    }
    hold {
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }
  }
  step_done $repair
}

# ----------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [layout_master $inst]} continue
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

global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${eco_name}_congestion.rpt
write_guides $build_dir/${eco_name}.guide
step_done "global route end"

# The incremental global route takes the wires off every net that it
# routes again, and it routes again the nets of each cell whose master
# changed, threshold swaps too. Those nets are routed again here as
# well: top-l24's repair, which kept its 496 swapped cells' wires, left
# 695 nets without a wire or a guide, and its sign-off found them
# without parasitics.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2 || [dict exists $reroute [$net getName]]} continue
  if {[$net getWire] eq "NULL"} {
    dict set reroute [$net getName] $net
    incr unwired
  }
}
puts "eco_route: $unwired more nets lost their wires in the global route and are routed again"

# With ECO_ROUTE_FULL, every signal net loses its wires and is routed
# again from its guides, as in the level's own detailed route. The kept
# nets' wires would otherwise stand as obstacles that the router cannot
# move: top-l27's repair trial kept them, rerouted 1,429 nets, and ended
# the router's first iteration with 14,443 violations over the die, and
# 30% into the second it still had 11,281.
set full_reroute [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL)}]
if {$full_reroute} {
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2} continue
    dict set reroute [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "eco_route: $unguided nets to route have no guide"
  }
  puts "eco_route: every signal net routed again from its guides, [dict size $reroute] nets"
}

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
if {!$full_reroute} {
  keep_guides_of $reroute
}

# ----------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------

# The tree builder gives its root nets a non-default rule of double
# spacing (CTS_NDR_*). Read back from the routed database, the router
# checks that rule on the kept wires against neighbours that its first
# route had accepted: every one of the 76 M2 spacing violations that
# slice-l16's first patch kept lay between one of the slice's 42 nets
# with the rule and a supply or signal wire, none on a changed net. The
# kept nets lose the rule, their wires stay as routed, and the rerouted
# nets keep it.
set ndr_cleared 0
foreach net [$block getNets] {
  if {$full_reroute} break
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $reroute [$net getName]]} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
puts "eco_route: non-default rule taken off $ndr_cleared kept nets"

# The router's first passes look at the whole die again, not only at
# the changed nets: on slice-l15, whose route had ended with none, two
# new buffers and four rerouted nets left 76 M2 spacing violations over
# the die after 3 iterations (run slice-l16's first patch).
# ECO_ROUTE_ITERATIONS gives its later passes, which work only around
# the violations, the room to clear them.
#
# A kept pin whose new access point misses its wire stops the router
# with DRT-1231, on nets that were not touched. Those nets are routed
# again from their global route and the router runs once more.
# With no net changed the router has no guide to read (DRT-0626, slice-l18's
# first patch), so it is not run
set attempts [expr {[dict size $reroute] ? 3 : 0}]
if {!$attempts} {
  close [open $build_dir/${eco_name}_drc.rpt w]
  puts "eco_route: no net changed, detailed routing skipped"
}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build_dir/${eco_name}_drc.rpt \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  step_done "detailed_route $attempt"
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$message ne "DRT-1231" || $attempt == $attempts} {
    error "detailed_route failed: $message"
  }
  read_guides $build_dir/${eco_name}.guide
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

write_db $build_dir/$eco_name.odb

set file [open $build_dir/${eco_name}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco_route: $violations detailed routing violations"

# ----------------------------------------------------------------------
# Timing on the new route
# ----------------------------------------------------------------------

# Written after the database, since extraction drops the router's patches
extract_routed $build_dir/$eco_name.spef
timing_summary "after reroute"
step_done "extraction"

set stage $eco_name
source $::env(PROJECT_DIR)/flow/report_timing.tcl
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 >> $report_file
}
