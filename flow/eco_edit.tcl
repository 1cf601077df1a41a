# ----------------------------------------------------------------------
# eco_edit.tcl  Named edits on the repaired, routed database
# ----------------------------------------------------------------------

# ECO_EDIT_INPUT names the routed database that the stage reads,
# ECO_EDIT_NAME the one that it writes, and ECO_EDIT_TCL the level's
# list of edits, which calls the procedures below. Only the nets that an
# edit names are routed again; every other net keeps its wires. The
# edits are chosen from sign-off's and the flat timing check's reports
# and stand in the list with the figures that called for them.

set design_file $::env(ECO_EDIT_INPUT)
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl

set eco_name $::env(ECO_EDIT_NAME)

# The incremental global route starts ahead of the edits, so that it
# sees every net they change, and reads the stored guides back as routes
# (see flow/eco_route.tcl on RSZ-0074)
source $::env(PROJECT_DIR)/flow/route_layers.tcl
if {[info exists ::env(GRT_EMPTY_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
if {![grt::have_routes]} {
  error "eco_edit: the routed database holds no global routes"
}

set changed_nets [dict create]
set new_insts    {}

proc eco_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "eco_edit: no single instance $name"
  }
  return [sta::sta_to_db_inst $cell]
}

proc eco_changed {net} {
  dict set ::changed_nets [$net getName] $net
}

# A net that drives only clock buffers is routed by the global router on
# the clock layers (MIN_CLOCK_LAYER up); once it drives a register it
# counts as a leaf net and gets the signal layers. Run top-l29a's edit
# rerouted the tree net clknet_5_4_0_clk_regs so, mostly on M2, M3,
# M6 and M7 where its own route lay on M4 and M5, and the slew at its
# buffers' inputs rose from 45 to 50 ps to up to 82 ps at SS: the leaf
# buffers below it became up to 18 ps slower at FF and hold failed by
# 8.1 ps. Such a net therefore keeps its stored guides, with short ones
# added on M1 to M4 between each moved clock pin and the input of the
# leaf buffer that drove it, which its guides reach.
set kept_guides [dict create]
set added_guides {}

proc eco_keep_guides {net} {
  if {[dict exists $::kept_guides [$net getName]]} return
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
  }
  if {![llength $guides]} {
    error "eco_edit: [$net getName] has no stored guides"
  }
  dict set ::kept_guides [$net getName] [list $net $guides]
}

# Guides on M1 to M4 over the gcells that two pins span
proc eco_add_guides {net iterm_a iterm_b} {
  set grid [$::block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set a [$iterm_a getBBox]
  set b [$iterm_b getBBox]
  set x0 [expr {min([$a xMin], [$b xMin])}]
  set y0 [expr {min([$a yMin], [$b yMin])}]
  set x1 [expr {max([$a xMax], [$b xMax])}]
  set y1 [expr {max([$a yMax], [$b yMax])}]
  # Out to the gcells' edges
  set gx0 [lindex $xs 0]; set gy0 [lindex $ys 0]
  foreach x $xs { if {$x <= $x0} { set gx0 $x } }
  foreach y $ys { if {$y <= $y0} { set gy0 $y } }
  set gx1 [lindex $xs end]; set gy1 [lindex $ys end]
  foreach x [lreverse $xs] { if {$x >= $x1} { set gx1 $x } }
  foreach y [lreverse $ys] { if {$y >= $y1} { set gy1 $y } }
  set tech [ord::get_db_tech]
  foreach {layer via} {M1 M2 M2 M3 M3 M4 M4 M4} {
    lappend ::added_guides [list $net [$tech findLayer $layer] [$tech findLayer $via] \
      $gx0 $gy0 $gx1 $gy1 0 [expr {$layer eq "M1"}]]
  }
}

proc eco_restore_guides {} {
  foreach name [dict keys $::kept_guides] {
    lassign [dict get $::kept_guides $name] net guides
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set created [odb::dbGuide_create $net $layer $via $box $congested]
      $created setIsConnectedToTerm $term
    }
  }
  foreach guide $::added_guides {
    lassign $guide net layer via x0 y0 x1 y1 congested term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set created [odb::dbGuide_create $net $layer $via $box $congested]
    $created setIsConnectedToTerm $term
  }
  puts "eco_edit: [dict size $::kept_guides] tree nets keep their stored guides, [llength $::added_guides] guides added"
}

# A register's clock pin moves from its leaf net to the net that feeds
# the leaf's buffer, one level up the tree: its clock then arrives
# earlier by about the leaf buffer's delay
proc eco_clock_up {register} {
  set inst [eco_inst $register]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "eco_edit: $register has no connected clock pin"
  }
  set leaf_net [$clock_pin getNet]
  set driver [$leaf_net getFirstOutput]
  if {$driver eq "NULL" || [$leaf_net getSigType] ne "CLOCK"} {
    error "eco_edit: $register's clock net [$leaf_net getName] has no driver or is no clock net"
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
    error "eco_edit: [$buffer getName] is no clock buffer"
  }
  set parent_net [$input getNet]
  eco_keep_guides $parent_net
  eco_add_guides $parent_net $clock_pin $input
  $clock_pin disconnect
  $clock_pin connect $parent_net
  eco_changed $leaf_net
  eco_changed $parent_net
  puts "eco_edit: $register clocked from [$parent_net getName], ahead of [$buffer getName] ([[$buffer getMaster] getName])"
}

# A delay cell of the given master ahead of one input pin, placed at the
# pin's cell and legalised below
proc eco_delay_ahead_of {pin master_name} {
  set inst [eco_inst [file dirname $pin]]
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
    error "eco_edit: $pin is no connected input pin"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_edit: no master $master_name"
  }
  set net [$iterm getNet]
  set index [llength $::new_insts]
  set delay [odb::dbInst_create $::block $master eco_delay_$index]
  set out_net [odb::dbNet_create $::block eco_delay_net_$index]
  $iterm disconnect
  $iterm connect $out_net
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $out_net
  set location [$inst getLocation]
  $delay setLocation [lindex $location 0] [lindex $location 1]
  $delay setPlacementStatus PLACED
  lappend ::new_insts $delay
  eco_changed $net
  eco_changed $out_net
  puts "eco_edit: $master_name [$delay getName] ahead of $pin"
}

source $::env(PROJECT_DIR)/$::env(ECO_EDIT_TCL)
if {![dict size $changed_nets]} {
  error "eco_edit: the edit list changes no net"
}
global_connect

# ----------------------------------------------------------------------
# Legalisation of the new cells alone
# ----------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${eco_name}_congestion.rpt
eco_restore_guides

# The incremental global route also takes the wires off any other net
# that it routes again; those are routed again here too
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2 || [dict exists $changed_nets [$net getName]]} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco_edit: [$net getName] lost its wires in the global route and is routed again"
    eco_changed $net
  }
}
puts "eco_edit: [llength $new_insts] new cells, [dict size $changed_nets] nets to route again"

# The router lays every stored guide on its tracks, so the kept nets
# lose their guides, and the non-default rule that it would check on
# their kept wires (flow/eco_route.tcl)
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
  $net clearGuides
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

detailed_route \
  -output_drc $build_dir/${eco_name}_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1

set file [open $build_dir/${eco_name}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco_edit: $violations detailed routing violations"
if {$violations > 0} {
  error "eco_edit: the route of the changed nets left $violations violations, see ${eco_name}_drc.rpt"
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] eq "NULL"} {
    error "eco_edit: [$net getName] has no wire after the route"
  }
}

# Written ahead of extraction, which drops the router's patches
write_db $build_dir/$eco_name.odb

extract_routed $build_dir/$eco_name.spef
set stage $eco_name
source $::env(PROJECT_DIR)/flow/report_timing.tcl
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 >> $report_file
}
