# ----------------------------------------------------------------------
# pins.tcl  Top pin sides: pipes north, DMA south, AXI4-Lite west
# ----------------------------------------------------------------------

# Sourced by the floorplan and global placement stages

set pipe_pins  {{} {} {} {}}
set dma_pins   {}
set west_pins  {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[regexp {^pipe([0-3])_} $name -> pipe]} {
    lset pipe_pins $pipe [concat [lindex $pipe_pins $pipe] [list $name]]
  } elseif {[string match dma_* $name]} {
    lappend dma_pins $name
  } elseif {[string match axil_* $name] || $name eq "irq"} {
    lappend west_pins $name
  } else {
    lappend south_pins $name
  }
}

# Each pipe above its slice, in pipe order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mfmv_slice"} {
    lappend slices [$inst getName]
  }
}
foreach pipe {0 1 2 3} name [lsort -dictionary $slices] {
  set box [[$block findInst $name] getBBox]
  set_io_pin_constraint -pin_names [lindex $pipe_pins $pipe] \
    -region [format "top:%.3f-%.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# DMA at the middle of the south edge, the clock at its centre
set middle [expr {($die_lx + $die_ux) / 2}]
set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names $dma_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 150}] [expr {$middle + 150}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Register block pins on the west edge beside the south strip
set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.3f-%.3f" $core_ly [expr {$core_ly + $::env(SOUTH_STRIP)}]]

place_pins -hor_layers M4 -ver_layers {M3 M5}
