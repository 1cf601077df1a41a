# ----------------------------------------------------------------------
# report_timing.tcl  Slack summary and worst paths of a stage
# ----------------------------------------------------------------------

# Sourced with stage set; writes STAGE_timing.rpt into the build folder

set report_file $build_dir/${stage}_timing.rpt

set wns        [worst_slack -max]
set tns        [total_negative_slack -max]
set violations [sta::endpoint_violation_count max]
set hold_wns   [worst_slack -min]

set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set summary [format "place: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints, hold WNS %.1f ps (ideal clock); %d cells, %.1f um2, SLVT %.1f%%" \
  $stage $wns $tns $violations $hold_wns $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary

# Worst paths, one per endpoint, with their logic depth
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set out [open $report_file w]
puts $out $summary
puts $out ""
puts $out [format "%-8s %-5s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set pins  [[$path_end path] pins]
  # With an ideal clock the path begins at the clock port
  if {[get_full_name [lindex $pins end]] in $clock_sources} {
    set pins [lrange $pins 0 end-1]
  }
  set start [lindex $pins end]
  set depth 0
  foreach pin $pins {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  # A register start counts its clock-to-output as the first driver
  if {![$start is_top_level_port]} {
    incr depth -1
  }
  puts $out [format "%-8.1f %-5d %-60s %s" [sta::time_sta_ui [$path_end slack]] $depth \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
