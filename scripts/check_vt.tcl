# SLVT share of a level's standard cells
#   CHECK_DB=build/LEVEL/pnr/10_final.odb (make vt-share)

source [file join [file dirname [info script]] target_verdict.tcl]
set check vt_share
set level_db [input_file $check CHECK_DB]

set slvt_limit 0.35
# ASAP7 names the threshold flavour at the end of each cell
set flavours {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT}

read_db $level_db
set block [ord::get_db_block]

set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out [dict create fill 0 taps 0 macros 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    BLOCK* {dict incr left_out macros; continue}
    CORE_SPACER {dict incr left_out fill; continue}
    CORE_WELLTAP {dict incr left_out taps; continue}
  }
  set flavour ""
  foreach {suffix name} $flavours {
    if {[string match *$suffix [$master getName]]} {
      set flavour $name
      break
    }
  }
  if {$flavour eq ""} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set unknown [lsort -unique $unknown]
result flavours [expr {$unknown eq {}}] \
  [expr {$unknown eq {} ? "every standard cell has a known threshold flavour" : "cells of unknown flavour: [lrange $unknown 0 9]"}]
if {$cells == 0} {
  result slvt_share 0 "no standard cells in $level_db"
  finish $check
}
set share [expr {double([dict get $counts SLVT]) / $cells}]
result slvt_share [expr {$share <= $slvt_limit}] \
  [format "%s: %.1f%% SLVT (%d of %d standard cells, LVT %d, RVT %d); the specification's limit: SLVT at most 35%% of cells" \
    [$block getName] [expr {100 * $share}] [dict get $counts SLVT] $cells [dict get $counts LVT] [dict get $counts RVT]]
note left_out "fill cells [dict get $left_out fill], tap cells [dict get $left_out taps] and macros [dict get $left_out macros] are not counted"

finish $check
