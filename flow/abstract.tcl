# ----------------------------------------------------------------------
# abstract.tcl  Abstract LEF and one Liberty view of a placed block
# ----------------------------------------------------------------------

# One corner a session, named by ABSTRACT_CORNER: with several loaded,
# every view would get the slow clock-to-output. TIMING_VIEW tells the
# block's SDC to leave out the clock driver, which the model would add
# to every arc.

set design_file $::env(ABSTRACT_DB)
source $::env(PROJECT_DIR)/flow/load.tcl

set corner $::env(ABSTRACT_CORNER)
estimate_parasitics -placement
set view $build_dir/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# Drop the clock pin's tree arcs. Before the tree is built they hold the
# delay of one unbuffered net (3 ns), which the top would add to every
# output of the block and so hide the paths across its edge.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set file [open $view w]
puts -nonewline $file [join $kept "\n"]
close $file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$::env(DESIGN_NAME).lef
}
