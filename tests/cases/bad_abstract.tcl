# The routed slice with two request pins traded, and a copy of its abstract without the M4 obstruction.
# The pin check must find the order broken, the abstract's pins unlike the database's and a missing
# obstruction layer.
#   CASE_DB=build/rmu_slice/pnr/10_final.odb CASE_LEF=build/rmu_slice/handoff/rmu_slice.lef
#   CASE_OUT=build/targets/tests/bad_abstract (make pins-fault)

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# req_valid and req_kind[0] change places
set first [lindex [[$block findBTerm req_valid] getBPins] 0]
set second [lindex [[$block findBTerm {req_kind[0]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
foreach bpin [list $first $second] shape [list $second_shape $first_shape] {
  set bterm [$bpin getBTerm]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus PLACED
}
puts "bad abstract: req_valid and req_kind\[0\] traded places"

file mkdir $::env(CASE_OUT)
write_db $::env(CASE_OUT)/rmu_slice.odb

# the abstract without its M4 obstruction
set source [open $::env(CASE_LEF)]
set lines [split [read $source] \n]
close $source
set copy [open $::env(CASE_OUT)/rmu_slice.lef w]
set in_obs 0
set skip 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
  }
  if {$in_obs && [lindex $words 0] eq "LAYER"} {
    set skip [expr {[lindex $words 1] eq "M4"}]
  }
  if {!$skip} {
    puts $copy $line
  }
}
close $copy
puts "bad abstract: M4 obstruction left out of the LEF copy"
