# rmu: clock trees, sourced by the clock tree stage in place of one tree from each clock port
# The registers lie in a ring of strips around the slices, where no cell can stand. One tree from the clk
# port put its inner nodes over the slices, and legalizing them into the strips sent the path to the
# middle of the south strip round the west strip: 430 to 900 ps of latency on the global routes. So clk
# gets a tree for each side of the ring, built by the tree builder from a tap at its middle, and a trunk
# that reaches the south strip over the slices on M7, from a driver under the clk pin to a receiver
# straight below it, between slices 3 and 4. The tree builder then balances the taps from the port,
# counting the time behind each tap, the slices' own tree included, which their views give.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set clock_options [list -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew]

# the ring's sides, by where the sinks stand
lassign $slice_origin slice_x0 slice_y0
set slice_master_db [[ord::get_db] findMaster $slice_master]
set slice_y1 [expr {$slice_y0 + [$slice_master_db getHeight] / double($dbu)}]
set slice_x1 [expr {$slice_x0 + 7 * $slice_pitch + [$slice_master_db getWidth] / double($dbu)}]
set middle_x [expr {([lindex $die_area 0] + [lindex $die_area 2]) / 2}]
set north_y [expr {($slice_y1 + [lindex $core_area 3]) / 2}]
set south_y [expr {([lindex $core_area 1] + $slice_y0) / 2}]

# The link region (the east end of the north strip and the upper east strip) holds the middle and link
# request registers, about 1,300 of them, and gets a side of its own. In the north-east side they
# shared a tap with the egress arbiter 300 um away, and the routed tree reached them 340 ps after the
# slices' registers (run P11).
set link_x0 [expr {[lindex $core_area 2] - $link_north_length}]
set middle_y [expr {([lindex $die_area 1] + [lindex $die_area 3]) / 2}]

proc clock_side {x y} {
  if {($y >= $::slice_y1 && $x >= $::link_x0) || ($x >= $::slice_x1 && $y >= $::middle_y)} {
    return link
  }
  if {$y >= $::slice_y1} {
    return [expr {$x < $::middle_x ? "north_west" : "north_east"}]
  }
  if {$y <= $::slice_y0} {
    return [expr {$x < $::middle_x ? "south_west" : "south_east"}]
  }
  return [expr {$x < $::slice_x0 ? "west" : "east"}]
}

# A buffer of the tree at a point (um), on a new net that it drives
proc clock_buffer {name x y input_net} {
  set buffer [odb::dbInst_create $::block $::tap_master $name]
  set net [odb::dbNet_create $::block "${name}_y"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# sinks of clk by side; the slices' clk pins form a side of their own
set port_net [[$block findBTerm clk] getNet]
set sides [dict create]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend sides slices $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend sides [clock_side [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
}

# trunk over the slices to the south strip
set south_net [clock_buffer clock_trunk_south_end $middle_x $south_y \
  [clock_buffer clock_trunk_south $middle_x $north_y $port_net]]

# a tap at the middle of each side's sinks, the slices' tap on the north strip above their pins
set tap_nets {}
dict for {side iterms} $sides {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$side eq "slices" ? $north_y : $sum_y / [llength $iterms]}]
  set feed [expr {[string match south_* $side] ? $south_net : $port_net}]
  set tap_net [clock_buffer clock_tap_$side $x $y $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts "clock: side $side, [llength $iterms] sinks, tap at [format {%.1f %.1f} $x $y]"
}
global_connect
join_regions
detailed_placement

# trees under the taps and for cfg_clk, then the south end's net, then the port's net over the taps
set cfg_net [[$block findBTerm cfg_clk] getNet]
clock_tree_synthesis {*}$clock_options -clk_nets [concat $tap_nets [list [$cfg_net getName]]]
clock_tree_synthesis {*}$clock_options -clk_nets [list [$south_net getName]]
clock_tree_synthesis {*}$clock_options -clk_nets [list [$port_net getName]]
