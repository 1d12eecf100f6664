# Stage summary after the clock tree: slack, clock latency and skew at each corner

proc report_stage {stage} {
  report_design_area
  foreach corner $::timing_corners {
    set setup [sta::worst_slack -max -corner $corner]
    set setup_total [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set hold_total [sta::total_negative_slack -min -corner $corner]
    puts [format "summary %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $stage $corner $setup $setup_total $hold $hold_total]
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
    report_clock_skew -hold -corner $corner
  }
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full -fields {slew capacitance fanout} \
    > $::out_dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full -fields {slew capacitance fanout} \
    > $::out_dir/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out_dir/${stage}_limits.rpt
}

# Markers that the router's own check leaves, counted from its report
proc route_violations {report_file} {
  detailed_route -check_only -output_drc $report_file
  set count 0
  if {[file exists $report_file]} {
    set channel [open $report_file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Extraction stops at shorts. Where the router has left any, the stage reports still extract, and the
# markers are counted and reported on their own.
proc extraction_options {route_violations} {
  return [expr {$route_violations ? {-allow_connection_faults} : {}}]
}
