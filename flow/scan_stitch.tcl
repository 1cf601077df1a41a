# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ----------------------------------------------------------------------

set design_file 7_dpl.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set db         [ord::get_db]
set first      $::env(SCAN_CHAIN_FIRST)
set chains     $::env(SCAN_CHAIN_COUNT)
set max_length $::env(SCAN_CHAIN_LENGTH)
set buffer     [$db findMaster BUFx2_ASAP7_75t_R]
# A chain's last flop may stand far from its port, and the slice's
# scan outputs left 100 to 121 ps of slew at SS behind a BUFx2 with the
# port's load (six ports, run slice-l12)
set out_buffer [$db findMaster BUFx6f_ASAP7_75t_R]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# Walk from a clock pin back through clock gates and buffers to a port
proc clock_port {net} {
  for {set hops 0} {$hops < 10} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $port $inst
}

# Chains shared out by domain size, at least one a domain
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
foreach port [lsort [dict keys $domains]] {
  set count [llength [dict get $domains $port]]
  set share [expr {max(1, int(ceil(double($count) / $max_length)))}]
  dict set shares $port $share
  incr given $share
}
# Spare chains go to the largest domain
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap port [dict keys $domains] {list $port [llength [dict get $domains $port]]}]]] 0]
dict incr shares $largest [expr {$chains - $given}]
if {$given > $chains} {
  error "$total flops in [dict size $domains] domains need $given chains of at most $max_length, the level has $chains"
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

# Each chain takes a vertical stripe of its domain's flops, up the west
# half of the stripe and down the east half, so that both of its ends
# lie near the south edge with the scan ports. Where the flops are
# sparse (SCAN_BAND, um), each half is walked in bands, east and west
# in turn, so that every link stays short.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set ::scan_band [expr {[info exists ::env(SCAN_BAND)] ? $::env(SCAN_BAND) : 0}]
set move_pins   [expr {[info exists ::env(SCAN_MOVE_PINS)] && $::env(SCAN_MOVE_PINS)}]

proc walk {entries direction} {
  set band [ord::microns_to_dbu $::scan_band]
  if {$band <= 0} {
    return [lsort -integer -$direction -index 1 $entries]
  }
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 1] / $band}] $entry
  }
  set walked {}
  set east 1
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set order [expr {$east ? "increasing" : "decreasing"}]
    lappend walked {*}[lsort -integer -$order -index 0 [dict get $rows $row]]
    set east [expr {!$east}]
  }
  return $walked
}

set ordered {}
foreach port [lsort [dict keys $domains]] {
  set flops [lmap inst [dict get $domains $port] {list {*}[location $inst] $inst}]
  set flops [lsort -integer -index 0 $flops]
  set share [dict get $shares $port]
  set count [llength $flops]
  for {set chain 0} {$chain < $share} {incr chain} {
    set from   [expr {$chain * $count / $share}]
    set to     [expr {($chain + 1) * $count / $share - 1}]
    set stripe [lrange $flops $from $to]
    set half   [expr {[llength $stripe] / 2}]
    set up     [walk [lrange $stripe 0 [expr {$half - 1}]] increasing]
    set down   [walk [lrange $stripe $half end] decreasing]
    lappend ordered [list $port [lmap entry [concat $up $down] {lindex $entry 2}]]
  }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# A buffer beside a chain's end drives or takes its port
proc port_buffer {name inst {master ""}} {
  global block buffer
  if {$master eq ""} {
    set master $buffer
  }
  set buf [odb::dbInst_create $block $master $name]
  $buf setLocation {*}[$inst getLocation]
  $buf setPlacementStatus PLACED
  return $buf
}

# Tie cells and buffers that drove a scan output before stitching
proc remove_dead_driver {inst} {
  global block
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead_driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
  }
}

# A level's own scan ports are placed before any chain exists, so
# SCAN_MOVE_PINS puts each one on the south edge below its chain's end,
# on a free track of the layer that it already uses
proc move_pin {bterm inst} {
  global block used_tracks
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x     [lindex [$inst getLocation] 0]
  if {![info exists used_tracks([$layer getName])]} {
    set used_tracks([$layer getName]) {}
    foreach other [$block getBTerms] {
      foreach other_pin [$other getBPins] {
        foreach other_box [$other_pin getBoxes] {
          if {[$other_box getTechLayer] eq $layer} {
            lappend used_tracks([$layer getName]) [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
          }
        }
      }
    }
  }
  set best ""
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$track in $used_tracks([$layer getName])} continue
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  lappend used_tracks([$layer getName]) $best
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list [ord::dbu_to_microns $best] [ord::dbu_to_microns [[$block getDieArea] yMin]]] \
    -pin_size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]] \
    -force_to_die_boundary
}

# The port that reaches a net through buffers, either way
proc port_through_buffers {net direction} {
  for {set hops 0} {$hops < 10 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$direction eq "in" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
      if {$direction eq "out" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# index scan_in scan_out clock flops from scan_in (written by flow/scan_stitch.tcl)"

set index $first
foreach entry $ordered {
  lassign $entry port flops
  set in_bterm  [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "no scan ports for chain $index"
  }
  if {[llength $flops] > $max_length} {
    error "chain $index has [llength $flops] flops, above $max_length"
  }

  # Input: the port's net, buffered, to the first flop
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_bterm connect $in_net
  }
  set buf [port_buffer scan_in_buffer_$index [lindex $flops 0]]
  [$buf findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_in_chain_$index]
  [$buf findITerm Y] connect $net

  # Links: each SI takes the previous flop's QN
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[$flop getName]]
      [$flop findITerm QN] connect $net
    }
  }

  # Output: the old driver of the port and its dead fan-in go, and a
  # buffer beside the last flop drives the port
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_dead_driver [$iterm getInst]
    }
  }
  set buf [port_buffer scan_out_buffer_$index [lindex $flops end] $out_buffer]
  [$buf findITerm A] connect $net
  [$buf findITerm Y] connect $out_net

  if {$move_pins} {
    move_pin $in_bterm  [lindex $flops 0]
    move_pin $out_bterm [lindex $flops end]
  }

  puts $chain_file "$index scan_in\[$index\] scan_out\[$index\] $port [lmap flop $flops {$flop getName}]"
  puts [format "scan: chain %2d  %-8s %4d flops" $index $port [llength $flops]]
  incr index
}

# Chains of hardened blocks, joined at this level's scan ports by the RTL
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  foreach {instance count} $::env(SCAN_BLOCK_CHAINS) {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "no block instance $instance"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set in_port  [port_through_buffers [[$inst findITerm "scan_in\[$chain\]"] getNet] in]
      set out_port [port_through_buffers [[$inst findITerm "scan_out\[$chain\]"] getNet] out]
      if {![regexp {^scan_in\[(\d+)\]$} $in_port -> index] || $out_port ne "scan_out\[$index\]"} {
        error "chain $chain of $instance runs from '$in_port' to '$out_port'"
      }
      puts $chain_file "$index $in_port $out_port clk @$instance:$chain"
    }
  }
}
close $chain_file

# The enable was a constant until now, so it has no buffer tree yet
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

global_connect
detailed_placement
check_placement

# Port buffering leaves the old port net inside, still under the port's
# name. The netlist writer then prints it as the port itself, which
# joined east_out_valid and west_out_valid to their drivers' side of
# the buffer in run slice-l4 (a loop and two drivers on each).
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$block findNet $name]
  if {$net eq "NULL" || ([$bterm getNet] ne "NULL" && [$net getId] == [[$bterm getNet] getId])} continue
  set inner ${name}_inner
  for {set suffix 1} {[$block findNet $inner] ne "NULL"} {incr suffix} {
    set inner ${name}_inner$suffix
  }
  $net rename $inner
  puts "stitch: net $name, which does not reach its port, is now $inner"
}

set stage 8_stitch
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/report_timing.tcl
write_db $build_dir/8_stitch.odb
write_verilog $build_dir/8_stitch.v
