# Channels between the slices and the die's aspect ratio, read from the top's placed or routed database
#   CHECK_DB=build/rmu/pnr/10_final.odb (make outline)

source [file join [file dirname [info script]] target_verdict.tcl]
set check outline
set top_db [input_file $check CHECK_DB]

set slice_master rmu_slice
set slice_count 8
set channel_limit 12.0
# "About 2:1" is taken as 2.0 within 5%
set aspect_target 2.0
set aspect_band 0.1

read_db $top_db
set block [ord::get_db_block]

# slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slices [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
  }
}
set slices [lsort -real -index 0 $slices]
result slices [expr {[llength $slices] == $slice_count}] "[llength $slices] instances of $slice_master, $slice_count expected"
if {[llength $slices] < 2} {
  finish $check
}

# channels: the gap between neighbours, which must also stand in one row
set widths {}
set row_faults {}
for {set index 1} {$index < [llength $slices]} {incr index} {
  lassign [lindex $slices [expr {$index - 1}]] west_x0 west_y0 west_x1 west_y1 west_name
  lassign [lindex $slices $index] east_x0 east_y0 east_x1 east_y1 east_name
  lappend widths [format %.3f [expr {$east_x0 - $west_x1}]]
  if {$east_y0 >= $west_y1 || $east_y1 <= $west_y0} {
    lappend row_faults "$west_name and $east_name"
  }
}
set widest [tcl::mathfunc::max {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]
result channels [expr {$widest <= $channel_limit && $narrowest > 0}] \
  "widths $widths um; the specification's limit: 12 um at most"
result one_row [expr {$row_faults eq {}}] \
  [expr {$row_faults eq {} ? "every neighbour overlaps in y" : "not beside each other: [join $row_faults {, }]"}]

# die
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
result die_aspect [expr {abs($aspect - $aspect_target) <= $aspect_band}] \
  [format "%.3f x %.3f um (west to east by south to north), %.3f to 1; the specification's outline: about 2:1, long from west to east, judged within %.1f" \
    $width $height $aspect $aspect_band]

# slice outline, for the record
set master [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]
note slice_aspect [format "%.3f x %.3f um, %.3f to 1 (width to height), %.0f um2" \
  $slice_width $slice_height [expr {$slice_width / $slice_height}] [expr {$slice_width * $slice_height}]]

finish $check
