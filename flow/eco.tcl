# ----------------------------------------------------------------------
# eco.tcl  Threshold swaps on extracted parasitics after routing
# ----------------------------------------------------------------------

# The routed database is extracted, then setup and slew are repaired by
# swapping cells to a faster threshold flavour of the same layout, so no
# wire changes. The swaps are written as a list for the final stage,
# which applies them to the routed database as the router left it:
# extraction drops the router's patches, and a database written after it
# held shapes that its GDS lacked (run slice-l9). Repair with new buffers and resized cells was tried
# first (run slice-l9): the router then laid its stored global route
# over the kept wires (881,792 violations at half of its first
# iteration), and with only the changed nets' guides kept it reached
# 1,389,949.

# ECO_INPUT names the routed database: the patch stage's, or the one
# that the level's named edits wrote (flow/eco_edit.tcl)
set design_file $::env(ECO_INPUT).odb
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load_corners.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl

proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The SLVT twin of a cell, or "" when it has none or is one
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return ""
  }
  return $twin
}

# SLVT share kept under its limit: on top-l9 the swaps reached 28.9% of
# the cells without moving the worst slack, which no swap can reach
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}
set slvt_cap [expr {int($logic_cells * ($::env(SLVT_LIMIT_PCT) - 1.0) / 100.0)}]

set swapped 0
set swaps   {}
# Hold buffers and the clock network keep their threshold, so that hold
# and the port registers' skew stay as they were (a path's pins include
# its clock path).
proc swap_faster {inst} {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE" || [string match hold* [lindex [split [$inst getName] /] end]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set twin [faster_master [$inst getMaster]]
  if {$twin eq "" || $::slvt_cells >= $::slvt_cap} {
    return 0
  }
  $inst swapMaster $twin
  incr ::slvt_cells
  lappend ::swaps [list [$inst getName] [$twin getName]]
  return 1
}

extract_routed $build_dir/$::env(ECO_INPUT).spef
set stage 11_eco_before
source $::env(PROJECT_DIR)/flow/report_timing.tcl
puts "eco: before the swaps, [llength [slew_violators]] slew misses"

# ----------------------------------------------------------------------
# Setup: cells on failing paths
# ----------------------------------------------------------------------

# Paths within ECO_SETUP_MARGIN of failing count too: slice-l15's final
# stage read +0.8 ps where sign-off read -0.9 ps (win_valid)
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        incr count [swap_faster $inst]
      }
    }
  }
  puts "eco: setup round $round, $count cells to SLVT, WNS [format %.1f [worst_slack -max]] ps"
  if {$count == 0} break
}

# ----------------------------------------------------------------------
# Slew: drivers of the nets that break the limit
# ----------------------------------------------------------------------

set count 0
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst ne "NULL"} {
      incr count [swap_faster $inst]
    }
  }
}
puts "eco: $count slew drivers to SLVT"
puts "eco: [llength $swaps] cells swapped in all"
puts [format "eco: SLVT %.1f%% of %d cells, cap %d" [expr {100.0 * $slvt_cells / $logic_cells}] $logic_cells $slvt_cap]

set file [open $build_dir/11_eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file

set stage 11_eco
source $::env(PROJECT_DIR)/flow/report_timing.tcl
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 >> $report_file
}
puts "eco: after the swaps, [llength [slew_violators]] slew misses"
