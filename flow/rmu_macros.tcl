# Slices of the top: one row between the north and south strips, in name order from west to east

set slices [instances_of $slice_master]
if {[llength $slices] != 8} {
  error "floorplan: expected 8 $slice_master, found [llength $slices]"
}
lassign $slice_origin x y
foreach slice $slices {
  place_macro -macro_name $slice -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $slice_pitch}]
}
