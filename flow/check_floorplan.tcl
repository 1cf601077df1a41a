# ----------------------------------------------------------------------
# check_floorplan.tcl  Placed database and flow settings against the plan
# ----------------------------------------------------------------------

# Standalone: CHECK_DB names the database in the build folder. Sourced by
# global placement: checks the design in memory. Any failure stops.

if {[ord::get_db_block] eq "NULL"} {
  set design_file $::env(CHECK_DB)
  source $::env(PROJECT_DIR)/flow/load.tcl
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set level $::env(DESIGN_NAME)

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# Pin sides: the first pattern that matches a port gives its edge
set plan(mfmv_slice) {
  util 56 util_tolerance 3 aspect 1.4 aspect_tolerance 0.15 halo 2.0 facing 12
  macros 10 chains 16 chain_length 600
  sides {west_* west east_* east * south}
}
set plan(mfmv_top) {
  util 0 util_tolerance 0 aspect 0 aspect_tolerance 0 halo 2.0 facing 2
  macros 6 chains 12 chain_length 600
  sides {pipe* north dma_* south axil_* west irq west * south}
}
set plan_items $plan($level)

# Routing layers from the locked limits
set limits [read [open $::env(PROJECT_DIR)/signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> plan_top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> plan_supply_layer

set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "check: ok    $message"
  } else {
    puts "check: FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

set layer_index [[$tech findLayer $plan_top_layer] getRoutingLevel]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $plan_top_layer}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), plan up to $plan_top_layer"
verdict [expr {$::env(MACRO_HALO) == [dict get $plan_items halo]}] \
  "macro halo $::env(MACRO_HALO) um, plan [dict get $plan_items halo] um"
if {[dict get $plan_items util] > 0} {
  verdict [expr {$::env(CORE_UTIL) == [dict get $plan_items util]}] \
    "target utilization $::env(CORE_UTIL)%, plan [dict get $plan_items util]%"
}

# ----------------------------------------------------------------------
# Outline, utilization and density in rows
# ----------------------------------------------------------------------

set core      [box_of [$block getCoreArea]]
lassign $core core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

set macros     {}
set macro_area 0.0
set cell_area  0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

set row_area 0.0
set rows {}
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  lappend rows $box
  lassign $box x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}

set util    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set density [expr {100.0 * $cell_area / $row_area}]
set aspect  [expr {($core_uy - $core_ly) / ($core_ux - $core_lx)}]
puts [format "check: core %.2f x %.2f um (%.0f um2), macros %.0f um2, cells and taps %.1f um2, rows %.0f um2" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_area $macro_area $cell_area $row_area]
puts [format "check: utilization %.1f%% of the core less macros, density %.1f%% of the placeable rows" $util $density]

if {[dict get $plan_items util] > 0} {
  verdict [expr {abs($util - [dict get $plan_items util]) <= [dict get $plan_items util_tolerance]}] \
    [format "utilization %.1f%%, plan %d%% +- %d" $util [dict get $plan_items util] [dict get $plan_items util_tolerance]]
  verdict [expr {abs($aspect - [dict get $plan_items aspect]) <= [dict get $plan_items aspect_tolerance]}] \
    [format "height %.2f times the width, plan %.2f" $aspect [dict get $plan_items aspect]]
}
verdict [expr {100.0 * $slvt / max($cells, 1) <= $::env(SLVT_LIMIT_PCT)}] \
  [format "SLVT %.1f%% of %d cells, at most %s%%" [expr {100.0 * $slvt / max($cells, 1)}] $cells $::env(SLVT_LIMIT_PCT)]

# ----------------------------------------------------------------------
# Macros: legal, keep-outs, pins facing a channel
# ----------------------------------------------------------------------

verdict [expr {[llength $macros] == [dict get $plan_items macros]}] \
  "[llength $macros] macros, plan [dict get $plan_items macros]"

set grid [expr {round([$tech getManufacturingGrid])}]
set halo [dict get $plan_items halo]
set reach [dict get $plan_items facing]
set boxes {}
foreach inst $macros {
  dict set boxes [$inst getName] [box_of [$inst getBBox]]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [dict get $boxes $name]
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] lx ly

  set legal [expr {[$inst isFixed] && $x0 >= $core_lx - 1e-6 && $y0 >= $core_ly - 1e-6 && $x1 <= $core_ux + 1e-6 && $y1 <= $core_uy + 1e-6}]
  set legal [expr {$legal && $lx % $grid == 0 && $ly % $grid == 0}]
  dict for {other other_box} $boxes {
    if {$other ne $name && [overlaps $box $other_box]} {
      set legal 0
    }
  }
  verdict $legal "macro $name [$inst getOrient] at ($x0, $y0): fixed, on grid, inside the core, no overlap"

  # No row within the halo
  set keepout [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
  set intruders 0
  foreach row $rows {
    if {[overlaps $row $keepout]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "macro $name keeps $halo um free of rows ($intruders rows inside)"

  # Every edge with signal pins faces free core area
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    set gaps [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    dict set sides [lindex [lsort -real -stride 2 -index 1 $gaps] 0] 1
  }
  foreach side [dict keys $sides] {
    switch $side {
      west  { set strip [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
      east  { set strip [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
      south { set strip [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
      north { set strip [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
    }
    lassign $strip sx0 sy0 sx1 sy1
    set free [expr {$sx0 >= $core_lx - 1e-6 && $sx1 <= $core_ux + 1e-6 && $sy0 >= $core_ly - 1e-6 && $sy1 <= $core_uy + 1e-6}]
    dict for {other other_box} $boxes {
      if {$other ne $name && [overlaps $strip $other_box]} {
        set free 0
      }
    }
    verdict $free "macro $name pins on its $side edge face $reach um of free core"
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 5} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
verdict [expr {$open_pins == 0}] "every supply pin on its net ($open_pins open)"

# Each macro's supply pins reached by vias from the grid above, on the
# pins' own layer (M4 bars of the SRAMs, M6 straps of a slice)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set bottom [[$sbox getTechVia] getBottomLayer]
        } else {
          set bottom [$via getBottomLayer]
        }
        lappend vias [list [$bottom getName] [box_of $sbox]]
      }
    }
  }
  foreach inst $macros {
    set pin_layer ""
    set mterm [[$inst getMaster] findMTerm $net_name]
    if {$mterm ne "NULL"} {
      set pin_layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    }
    set count 0
    foreach via $vias {
      lassign $via bottom box
      if {$bottom eq $pin_layer && [overlaps $box [dict get $boxes [$inst getName]]]} {
        incr count
      }
    }
    verdict [expr {$count > 0}] "macro [$inst getName] $net_name pins on $pin_layer reached by $count vias"
  }
}

# ----------------------------------------------------------------------
# Pins: sides, layers, exchange heights
# ----------------------------------------------------------------------

set die [box_of [$block getDieArea]]
lassign $die die_lx die_ly die_ux die_uy
set max_level [[$tech findLayer $plan_top_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $plan_supply_layer} {
          lappend wrong_layer "$name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $max_level} {
        lappend wrong_layer "$name on [$layer getName]"
      }
      lassign [box_of $box] x0 y0 x1 y1
      set side ""
      if {$x0 <= $die_lx + 0.3} { set side west }
      if {$x1 >= $die_ux - 0.3} { set side east }
      if {$y0 <= $die_ly + 0.3} { set side south }
      if {$y1 >= $die_uy - 0.3} { set side north }
      foreach {pattern wanted} [dict get $plan_items sides] {
        if {[string match $pattern $name]} break
      }
      if {$side ne $wanted} {
        lappend wrong_side "$name on $side, plan $wanted"
      }
      dict set heights $name [expr {($y0 + $y1) / 2}]
    }
  }
}
verdict [expr {[llength $wrong_side] == 0}] "signal pins on their planned edges ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
verdict [expr {[llength $wrong_layer] == 0}] "signal pins up to $plan_top_layer, supply pins on $plan_supply_layer ([lrange $wrong_layer 0 4])"

set unpaired {}
dict for {name y} $heights {
  if {![string match west_* $name]} continue
  set partner [string map {west_in_ east_out_ west_out_ east_in_} $name]
  if {![dict exists $heights $partner] || abs([dict get $heights $partner] - $y) > 0.001} {
    lappend unpaired $name
  }
}
if {[dict size $heights] && [llength [dict keys $heights west_*]]} {
  verdict [expr {[llength $unpaired] == 0}] "exchange pins face their partners at one height ([lrange $unpaired 0 4])"
}

# Supply straps within the planned layers
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $plan_supply_layer] getRoutingLevel]} {
        dict set high [$layer getName] 1
      }
    }
  }
}
verdict [expr {[dict size $high] == 0}] "supply wires up to $plan_supply_layer ([dict keys $high])"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set plain   0
set scanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    incr plain
  }
  if {[string match SDF* $master]} {
    incr scanned
  }
}
verdict [expr {$plain == 0}] "every register a scan flop ($scanned scan, $plain plain)"

# The flop whose SI a net reaches, through buffers and inverters
proc next_flop {net} {
  for {set hops 0} {$net ne "NULL" && $hops < 20} {incr hops} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

# Walk each chain from its scan_in port; at the top, the ports that feed
# a slice's chains reach no flop of the level
set chain_lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set length 0
  set flop [next_flop [$bterm getNet]]
  while {$flop ne "NULL" && $length <= $scanned} {
    incr length
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  if {$length > 0} {
    lappend chain_lengths $length
  }
}
set longest [tcl::mathfunc::max 0 {*}$chain_lengths]
if {$longest == 0} {
  puts "check: note  scan chains not stitched yet"
} else {
  verdict [expr {[llength $chain_lengths] == [dict get $plan_items chains] && $longest <= [dict get $plan_items chain_length]}] \
    "[llength $chain_lengths] scan chains, longest $longest, plan [dict get $plan_items chains] of at most [dict get $plan_items chain_length]"
}

if {$failures} {
  error "floorplan check: $failures failures"
}
puts "check: all floorplan checks passed"
