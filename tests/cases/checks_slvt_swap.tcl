# Faulty database: a third of the cells swapped to SLVT

set block [ord::get_db_block]
set cells [standard_cells $block]
set wanted [expr {[llength $cells] / 3}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL slvt_name]} continue
  set slvt [[ord::get_db] findMaster $slvt_name]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "Swapped $swapped of [llength $cells] cells to SLVT"
