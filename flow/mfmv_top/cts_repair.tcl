# ----------------------------------------------------------------------
# cts_repair.tcl  Top settings for the repair after the clock tree
# ----------------------------------------------------------------------

# Sourced by flow/clock_tree.tcl ahead of its repair (CTS_REPAIR_TCL).
#
# The registers that capture the slices' outputs get a larger hold
# uncertainty for the repair. In run top-l9 those paths (frr_data into
# the read crossbar's held registers) met hold after the tree on
# placement estimates (+10.0 ps), and missed it by 36.8 ps at the slow
# corner after global routing and by 19.4 ps at sign-off, when the
# routed clock wires reached those registers later than the estimate.
# The uncertainty is set on their clock pins for this session only: the
# committed SDC is not changed, and later stages read it unchanged.

proc cts_repair_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL"}]
}

# Registers reached from the outputs of hardened blocks through
# combinational cells, at most $depth cells deep
proc cts_repair_block_fanout {block depth} {
  set registers [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pending [list [$iterm getNet] 0]
      }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending end] net level
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cts_repair_is_register $inst]} {
        dict set registers [$inst getName] 1
      } elseif {[[$inst getMaster] getType] eq "CORE" && $level < $depth} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

if {[info exists ::env(BLOCK_HOLD_UNCERTAINTY)]} {
  set names [cts_repair_block_fanout $block 8]
  if {![llength $names]} {
    error "cts_repair: no register captures a hardened block's output"
  }
  set clock_pins {}
  foreach name $names {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL"} {
      error "cts_repair: no clock pin $name/CLK"
    }
    lappend clock_pins $pin
  }
  set_clock_uncertainty -hold $::env(BLOCK_HOLD_UNCERTAINTY) $clock_pins
  puts [format "cts: hold uncertainty %s ps on %d registers that capture the slices' outputs" \
    $::env(BLOCK_HOLD_UNCERTAINTY) [llength $names]]
}

# The same margin on the scan inputs, as a lower input delay: in run
# top-l10 hold was met after the tree on placement estimates and missed
# by 36.5 ps at the fast corner from the scan_in ports into the slices'
# scan inputs after global routing. The same uncertainty on the slices'
# clock pins and between axil_clk and clk was tried (runs top-l12 and
# top-l13) and taken out; the tree stage's hold repair inserted about
# 11,000 buffers on about 3,440 endpoints with it and 10,769 on 3,426
# without it (run top-l14), so it was not what drove that count.
if {[info exists ::env(BLOCK_HOLD_UNCERTAINTY)]} {
  set scan_inputs [get_ports scan_in*]
  if {![llength $scan_inputs]} {
    error "cts_repair: no scan_in ports"
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(BLOCK_HOLD_UNCERTAINTY)}] $scan_inputs
  puts [format "cts: %s ps less input delay on %d scan inputs for the hold repair" \
    $::env(BLOCK_HOLD_UNCERTAINTY) [llength $scan_inputs]]
}

# The crossings between axil_clk and clk get CROSSING_HOLD_UNCERTAINTY
# in place of the SDC's 35 ps for the repair. Run top-l21 met hold
# after its tree and missed it by 57.6 ps at FF at sign-off on up to 414
# endpoints from the register block into the sequencer: the routed tree
# reached the sequencer's registers on the write buffer's SRAM branch
# 115 ps after the register block's at FF (460.1 ps against 345.3 ps).
if {[info exists ::env(CROSSING_HOLD_UNCERTAINTY)]} {
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold $::env(CROSSING_HOLD_UNCERTAINTY)
  set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold $::env(CROSSING_HOLD_UNCERTAINTY)
  puts [format "cts: hold uncertainty %s ps between axil_clk and clk for the repair" $::env(CROSSING_HOLD_UNCERTAINTY)]
}
