# Faulty database: buffers named as hold buffers up to 12% of the cell area

set block [ord::get_db_block]
set cells [standard_cells $block]
set total 0.0
foreach inst $cells {
  set total [expr {$total + [master_area [$inst getMaster]]}]
}
set area 0.0
set renamed 0
foreach inst $cells {
  if {$area > 0.12 * $total} break
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [string match hold* [$inst getName]]} continue
  incr renamed
  $inst rename hold9[format %06d $renamed]
  set area [expr {$area + [master_area $master]}]
}
puts "Renamed $renamed buffers, [format %.1f $area] of [format %.1f $total] um2"
