# Setup and hold of the flat design, paths inside the slices included, in one mode at one corner
#   FLAT_MODE, FLAT_REPORTS and the flat design's inputs (see flat_design.tcl) (make flat-timing)

source [file join [file dirname [info script]] target_verdict.tcl]
set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
# more than the endpoints of the whole design, so that every endpoint is seen
set endpoint_limit 10000000

# The level of a pin: a slice instance, or the top
proc level_of {pin} {
  if {[regexp {^([^/]+)/} [get_full_name $pin] all instance] && $instance in $::block_instances} {
    return $instance
  }
  return $::flat_top
}

foreach {side delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    result ${side}_${mode}_$corner 0 "no $side slack could be read"
    continue
  }
  # one path to every endpoint: the failing count, and the worst path that ends in each level
  set failing 0
  set by_level [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count $endpoint_limit -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    set level [level_of [get_property $path endpoint]]
    if {![dict exists $by_level $level] || $slack < [lindex [dict get $by_level $level] 0]} {
      dict set by_level $level [list $slack $path]
    }
  }
  result ${side}_${mode}_$corner [expr {$worst >= 0}] \
    [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints; the specification's %s in every mode and corner, with 5%% OCV: no negative slack" \
      $worst $total $failing $side]
  foreach level [lsort -dictionary [dict keys $by_level]] {
    lassign [dict get $by_level $level] slack path
    note "$side $level" [format "%.1f ps from %s to %s" $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach level [concat $flat_top $block_instances] {
    if {![dict exists $by_level $level]} {
      result "${side}_$level" 0 "no timed path ends in $level"
    }
  }
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${mode}_${corner}_$side.rpt
}
note reports "$reports/${mode}_${corner}_setup.rpt and _hold.rpt hold the 20 worst paths of each side"

finish $check
