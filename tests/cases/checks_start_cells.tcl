# Faulty floorplan: a fifth more cells than synthesis gave

set block [ord::get_db_block]
set cells [standard_cells $block]
set added 0
foreach inst [lrange $cells 0 [expr {[llength $cells] / 5}]] {
  incr added
  odb::dbInst_create $block [$inst getMaster] extra_$added
}
puts "Added $added cells"
