# The top with its fifth slice moved 6 um east, so that the channel west of it grows to about 14 um
#   CASE_DB=build/rmu/pnr/5_place.odb CASE_OUT=build/targets/tests/wide_channel.odb (make outline-fault)

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set slice [$block findInst u_slice4]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 6 * $dbu}] $y
$slice setPlacementStatus FIRM
puts "wide channel: u_slice4 moved from [expr {$x / double($dbu)}] to [expr {$x / double($dbu) + 6}] um"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
