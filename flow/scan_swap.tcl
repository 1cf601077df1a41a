# ----------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# ----------------------------------------------------------------------

set design_file 4_pdn.odb
source $::env(PROJECT_DIR)/flow/load.tcl

set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# SDFH has only QN, like the DFFHQN flops that synthesis maps to, so the
# data polarity is kept. Until the chains are stitched each SI takes the
# flop's own output: shift then holds, and QN already carries a chain's
# load.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SE] connect $scan_en
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
global_connect

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped to SDFH, [llength $plain] registers left without scan"
if {[llength $plain]} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}

write_db $build_dir/5_scan.odb
