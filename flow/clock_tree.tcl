# ----------------------------------------------------------------------
# clock_tree.tcl  Clock trees, then setup and hold repair
# ----------------------------------------------------------------------

set design_file 8_stitch.odb
source $::env(PROJECT_DIR)/flow/load_corners.tcl

# The tree's wires go on M5 (about 19 ohm/um), not on the platform's
# estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# SRAM clock pins off the tree builder's macro tree
# ----------------------------------------------------------------------

# The builder would put the SRAMs on a tree of their own, clocked well
# before the registers around them. Their clock pins are taken off here
# and hung on a leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  lappend sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -buf_list  $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# ----------------------------------------------------------------------
# SRAM clock pins onto the nearest leaf's level
# ----------------------------------------------------------------------

# Leaves of a tree: nets below its root that drive register clock pins
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        # The builder's dummy loads drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc net_driver_location {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [$driver getLocation]
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  return {0 0}
}

# Each SRAM gets a buffer of its own, a copy of the nearest leaf's
# driver on the same parent net, beside its clock pin. Hung on the leaf
# itself, the SRAM's pin and wire slowed the leaf's edges to 125 ps at
# the typical corner (run slice-l4), against a limit of 60 ps.
# The buffer stands 4 um into the channel, off the macro's halo, where
# its supply drop was the block's worst (run slice-l8). Its names carry
# no hierarchy divider, which a SPEF reader takes as a path.
set sram_buffer_offset [ord::microns_to_dbu 4.0]

# A buffer 4 um off the pin sat on the loose end of its rails, beyond
# the last M5 strap that crosses its row: the static drop on VSS peaked
# there, 5.63 mV (0.805%) at clkbuf_sram_u_index_u_macro, 7.4 um past
# that strap and 1.6 um from the row's end (run slice-l13). The buffer
# now centres on the nearest VSS strap on M5, away from the macro, that
# crosses its row, when there is one within 10 um.
proc ground_strap {x y left} {
  global block
  set limit [ord::microns_to_dbu 10.0]
  set best ""
  foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
      if {[$sbox yMin] > $y || [$sbox yMax] < $y || [$sbox getDY] < [$sbox getDX]} continue
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set distance [expr {$left ? $x - $centre : $centre - $x}]
      if {$distance < 0 || $distance > $limit} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $centre
        set best_distance $distance
      }
    }
  }
  return $best
}
foreach entry $sram_clocks {
  lassign $entry inst name
  set root [$block findNet $name]
  set pin  [[$inst findITerm clk] getBBox]
  set x    [$pin xMin]
  set y    [$pin yMin]
  set best $root
  set best_distance 1e18
  foreach leaf [tree_leaves $root] {
    lassign [net_driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set driver [net_driver $best]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "leaf [$best getName] of the SRAM [$inst getName] has no buffer as its driver"
  }
  set suffix [string map {/ _ [ _ ] _ \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$suffix]
  set box [$inst getBBox]
  set left [expr {$x < ([$box xMin] + [$box xMax]) / 2}]
  if {$left} {
    set x [expr {$x - $sram_buffer_offset}]
  } else {
    set x [expr {$x + $sram_buffer_offset}]
  }
  set strap [ground_strap $x $y $left]
  if {$strap ne ""} {
    set x [expr {$strap - [[$buffer getMaster] getWidth] / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts [format "cts: %s clock from %s at (%.2f, %.2f) um%s, beside the leaf %s, %.1f um away" [$inst getName] \
    [[$driver getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$strap ne "" ? " on a VSS strap" : ""}] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------
# Sinks far from their leaf onto a nearer leaf
# ----------------------------------------------------------------------

# The builder's clusters can keep a register far from the rest: in run
# top-l10 the axil_clk leaf clknet_leaf_23_axil_clk drove 19 registers
# within 20 um and one 130 um away, 145.6 ps of clock slew at sign-off
# against 60 ps. A register farther than CTS_CLUSTER_DIAMETER from its
# leaf's driver moves to the leaf of the same clock whose driver is
# nearest to it.
proc sink_distance {iterm driver} {
  lassign [[$iterm getInst] getLocation] x y
  lassign [$driver getLocation] dx dy
  return [expr {abs($x - $dx) + abs($y - $dy)}]
}
set far_limit [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set leaves {}
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves [list $leaf $driver]
    }
  }
  foreach entry $leaves {
    lassign $entry leaf driver
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[sink_distance $iterm $driver] <= $far_limit} continue
      set best $leaf
      set best_distance [sink_distance $iterm $driver]
      foreach other $leaves {
        lassign $other other_leaf other_driver
        set distance [sink_distance $iterm $other_driver]
        if {$distance < $best_distance} {
          set best $other_leaf
          set best_distance $distance
        }
      }
      if {$best ne $leaf} {
        set inst [$iterm getInst]
        $iterm disconnect
        [$inst findITerm CLK] connect $best
        incr moved
        puts [format "cts: %s moved from %s to %s, %.1f um from its driver" [$inst getName] \
          [$leaf getName] [$best getName] [ord::dbu_to_microns $best_distance]]
      }
    }
  }
}
puts "cts: $moved registers moved to a nearer leaf"

# ----------------------------------------------------------------------
# Repair with the propagated tree
# ----------------------------------------------------------------------

# The SDC is read after the estimate, since the port budgets' reference
# register is chosen by the arrivals at the moment it is read
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# ----------------------------------------------------------------------
# Balance a second clock against the first
# ----------------------------------------------------------------------

# CTS_BALANCE names a clock and the one that it must match. The builder
# balances each tree alone, so the smaller tree's registers are clocked
# early; buffers between its port and its root delay them to the other
# clock's mean arrival at the slow corner.
if {[info exists ::env(CTS_BALANCE)]} {
  lassign $::env(CTS_BALANCE) follower leader
  set target [mean_clock_arrival $leader slow]
  set port   [$block findBTerm $follower]
  lassign [net_driver_location [$port getNet]] port_x port_y
  set added 0
  while {$added < 40} {
    set mean [mean_clock_arrival $follower slow]
    if {$target - $mean < $::env(CTS_BALANCE_STEP) / 2.0} break
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net [[$port getNet] getName] \
      -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]] \
      -buffer_name ${follower}_balance_$added
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: %s mean arrival %.1f ps against %s %.1f ps, %d buffers added" \
    $follower [mean_clock_arrival $follower slow] $leader $target $added]
}

detailed_placement

# A level's own settings for the repair below (CTS_REPAIR_TCL)
if {[info exists ::env(CTS_REPAIR_TCL)]} {
  source $::env(PROJECT_DIR)/$::env(CTS_REPAIR_TCL)
}

# HOLD_BUFFER_CELLS frees cells for the hold repair alone, which picks
# the one buffer with the most delay per area among those allowed. The
# platform bars the delay cells (HB*xp67) with its other *xp* cells, and
# the repair then took BUFx2 throughout: 12,919 of them at the top, 11.4%
# of its cell area, with the limit under 10% (run top-l21).
proc hold_repair {} {
  set freed {}
  if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    set freed [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
    if {![llength $freed]} {
      error "clock_tree: no cell matches HOLD_BUFFER_CELLS"
    }
    unset_dont_use $freed
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
  if {[llength $freed]} {
    set_dont_use $freed
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_crit_vt_swap
hold_repair

# Hold buffers at input ports lie on setup paths too: in run slice-l7
# they left 28 endpoints behind mw_valid up to 20.8 ps short. Setup is
# repaired once more without taking them out, then hold is checked again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
hold_repair
source $::env(PROJECT_DIR)/flow/vt_recover.tcl
detailed_placement
check_placement -verbose
global_connect

set stage 9_cts
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/report_timing.tcl
report_clock_skew -setup -digits 1 >> $report_file
report_clock_min_period >> $report_file
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 >> $report_file
}
write_db $build_dir/9_cts.odb
