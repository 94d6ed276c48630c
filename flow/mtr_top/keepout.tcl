# PLL keep-out

source $::env(MTR_FLOW)/common/query.tcl

# Keep out 60 x 50 um at the north-east corner of the die
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [expr {[$die xMax] - [to_dbu 60]}]
set y0 [expr {[$die yMax] - [to_dbu 50]}]
set x1 [$die xMax]
set y1 [$die yMax]

# Block placement
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# Block M1 to M7, leaving M8 and M9 to the power grid above it
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

# Cut the rows short of it, so that no tap or filler lands inside
set halo [to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box xMax] <= $x0 - $halo} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [expr {($x0 - $halo - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
puts "Keep-out: [to_microns [expr {$x1 - $x0}]] x [to_microns [expr {$y1 - $y0}]] um at the north-east corner"
