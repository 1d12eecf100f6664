# rmu: edits on the routed top

# Nets named like an instance
# The floorplan's chain gates and the clock tree's taps were created with a net of their own name.
# A Verilog netlist cannot declare a wire and a cell of one name, so such nets get a suffix.
set block [ord::get_db_block]
set eco_edits 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet "${name}_net"] ne "NULL"} {
      error "eco: net ${name}_net exists already"
    }
    $net rename "${name}_net"
    incr eco_edits
  }
}
puts "eco: $eco_edits nets renamed apart from the instances of their names"
