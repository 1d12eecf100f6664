# Slice utilization at its start, and as routed
#   CHECK_PLACED=build/rmu_slice/pnr/4_global_place.odb CHECK_ROUTED=build/rmu_slice/pnr/10_final.odb (make utilization)

source [file join [file dirname [info script]] target_verdict.tcl]
set check utilization
set placed_db [input_file $check CHECK_PLACED]
set routed_db [input_file $check CHECK_ROUTED]

# The specification gives the 52% start without a tolerance, so two points either way are allowed
set start_target 0.52
set start_band 0.02

# Areas in um2 by kind: standard cells, taps, fill, macros; and the core, the rows and the die
proc measure {} {
  set block [ord::get_db_block]
  set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob -- [$master getType] {
      BLOCK* {set kind macros}
      CORE_SPACER {set kind fill}
      CORE_WELLTAP {set kind taps}
      CORE* {set kind cells}
      default {error "utilization: [$inst getName] has a master of type [$master getType]"}
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {$kind eq "cells"} {
      incr count
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  dict set areas count $count
  dict set areas rows $rows
  dict set areas core [expr {[microns [$core dx]] * [microns [$core dy]]}]
  dict set areas die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
  dict set areas core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
  return $areas
}

# Utilization as the design plan derives the outline (cells, taps and macros over the core), and the
# standard cells' share of the rows
proc utilization {areas} {
  return [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / [dict get $areas core]}]
}

proc row_share {areas} {
  return [expr {([dict get $areas cells] + [dict get $areas taps]) / [dict get $areas rows]}]
}

read_db $placed_db
set start [measure]
ord::clear
read_db $routed_db
set routed [measure]

# outline
lassign [dict get $start die_box] x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
note outline [format "die %.3f x %.3f um, %.0f um2; core %.0f um2, rows %.0f um2, macros %.0f um2" \
  $width $height [expr {$width * $height}] [dict get $start core] [dict get $start rows] [dict get $start macros]]
set same [expr {[dict get $start die_box] eq [dict get $routed die_box] && [dict get $start core_box] eq [dict get $routed core_box]}]
result routed_outline $same "die and core of the routed slice [expr {$same ? "equal" : "differ from"}] the placed one's"

# start, before the clock tree and repair
set figure [utilization $start]
result start_utilization [expr {abs($figure - $start_target) <= $start_band}] \
  [format "%.1f%% (%d cells %.0f um2, taps %.0f um2, macros %.0f um2 over the core); the specification's start: 52%%, judged within %.0f points" \
    [expr {100 * $figure}] [dict get $start count] [dict get $start cells] [dict get $start taps] [dict get $start macros] \
    [expr {100 * $start_band}]]
note start_rows [format "standard cells and taps fill %.1f%% of the rows" [expr {100 * [row_share $start]}]]

# routed, for the record
if {[dict get $routed fill] == 0} {
  result routed_fill 0 "the routed database holds no fill cells, so it is not the final one"
}
note routed_utilization [format "%.1f%% (%d cells %.0f um2 after the clock tree and repair, fill %.0f um2 left out); rows %.1f%%" \
  [expr {100 * [utilization $routed]}] [dict get $routed count] [dict get $routed cells] [dict get $routed fill] \
  [expr {100 * [row_share $routed]}]]

finish $check
