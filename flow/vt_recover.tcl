# ----------------------------------------------------------------------
# vt_recover.tcl  Move SLVT cells with slack to spare back to LVT
# ----------------------------------------------------------------------

# Sourced after repair. Synthesis maps freely over three thresholds and
# leaves more SLVT than the 28% allowed. Cells whose worst output slack
# is above the margin go back to their LVT twin, the most slack first,
# until the share is 3 points under the limit.

set db     [ord::get_db]
set margin 40.0
set limit  [expr {$::env(SLVT_LIMIT_PCT) - 3.0}]

set cells 0
set slvt  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  lappend slvt [list $worst $inst]
}

set excess  [expr {int([llength $slvt] - $limit / 100.0 * $cells)}]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $slvt] {
  lassign $entry worst inst
  if {$swapped >= $excess || $worst < $margin} break
  set lvt [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$lvt ne "NULL" && [$inst swapMaster $lvt]} {
    incr swapped
  }
}
estimate_parasitics -placement
puts [format "vt: SLVT %.1f%% of %d cells, %d with %.0f ps to spare moved to LVT, now %.1f%%" \
  [expr {100.0 * [llength $slvt] / $cells}] $cells $swapped $margin \
  [expr {100.0 * ([llength $slvt] - $swapped) / $cells}]]
