# A slice placed before repair with every second standard cell taken out, so that its start utilization
# falls far below 52%
#   CASE_DB=build/rmu_slice/pnr/4_global_place.odb CASE_OUT=build/targets/tests/sparse_slice.odb (make utilization-fault)

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set index 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "sparse slice: removed $removed standard cells"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
