# A placed slice in which every second LVT cell is swapped for its SLVT twin, which puts the SLVT share
# well over 35%
#   CASE_DB=build/rmu_slice/pnr/5_place.odb CASE_OUT=build/targets/tests/slvt_slice.odb (make vt-share-fault)

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "SLVT slice: $swapped cells swapped to SLVT"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
